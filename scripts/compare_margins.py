# ============================================================================
# compare_margins.py  ECO's timing margins against its base release
# ============================================================================
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="report.json of the base release's whole sign-off run")
parser.add_argument("eco", help="report.json of the ECO's whole sign-off run")
parser.add_argument("--tolerance-ns", type=float, default=0.002)
args = parser.parse_args()


def figures(path):
    report = json.load(open(path))
    if "figures" not in report:
        sys.exit(f"FAIL {path}: no figures")
    return report["figures"]


base = figures(args.base)
eco = figures(args.eco)

# Slack may not fall, skew may not rise, by more than the tolerance
rules = [(name, +1) for name in base if re.fullmatch(r"(setup|hold)_slack_\w+_ns", name)]
rules.append(("clock_skew_ns", -1))
if len(rules) < 2:
    sys.exit(f"FAIL {args.base}: no slack figures by mode and corner")

failures = 0
for name, sense in sorted(rules):
    if name not in base or name not in eco:
        print(f"FAIL {name}: missing from {args.base if name not in base else args.eco}")
        failures += 1
        continue
    loss = sense * (base[name] - eco[name])
    verdict = "FAIL" if loss > args.tolerance_ns else "PASS"
    failures += verdict == "FAIL"
    print(f"{verdict} {name:42s} base {base[name]:9.4f}  eco {eco[name]:9.4f}  loss {loss:+.4f} ns")

print(f"compare_margins: {'FAIL, ' + str(failures) + ' figures' if failures else 'PASS'}, "
      f"{len(rules)} figures within {args.tolerance_ns * 1000:.0f} ps of the base")
sys.exit(1 if failures else 0)
