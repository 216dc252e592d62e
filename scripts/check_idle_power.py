# ============================================================================
# check_idle_power.py  Idle-to-load ratio of standard-cell power
# ============================================================================
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("load", help="report.json of the power check on the sustained run")
parser.add_argument("idle", help="report.json of the power check on the idle run")
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--not-above", metavar="IDLE_REPORT",
                    help="report.json of an earlier release's idle run, whose idle power this one may not exceed")
args = parser.parse_args()


# Standard-cell power is the total less the macros' own power
def cell_power(path):
    report = json.load(open(path))
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        sys.exit(f"FAIL {path}: no figure {', '.join(missing)}")
    return figures["power_mw"] - figures["macro_power_mw"], figures


load, load_figures = cell_power(args.load)
idle, idle_figures = cell_power(args.idle)
if load <= 0.0:
    sys.exit(f"FAIL load power {load:.4f} mW is not positive")

ratio = 100.0 * idle / load
print(f"load: {load:.4f} mW of standard cells ({load_figures['power_mw']:.4f} mW in all)")
print(f"idle: {idle:.4f} mW of standard cells ({idle_figures['power_mw']:.4f} mW in all)")
verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
print(f"{verdict} idle_to_load_pct {ratio:.2f} (limit {args.limit_pct:.0f})")
passed = verdict == "PASS"

if args.not_above:
    earlier, _ = cell_power(args.not_above)
    verdict = "PASS" if idle <= earlier else "FAIL"
    print(f"{verdict} idle_mw {idle:.4f} against {earlier:.4f} of {args.not_above}")
    passed = passed and verdict == "PASS"
sys.exit(0 if passed else 1)
