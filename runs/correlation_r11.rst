.. Written by scripts/correlate_timing.py (make correlate) on run R11's final database
.. and sign-off run; copied here unchanged.

Timing correlation of impulse_canceller
=======================================

The final database is timed in modes capture, func and shift at the slow and fast corners on two
Liberty sets, each with the flow's SPEF of the corner. The sessions time as sign-off's do, with
propagated clocks, on-chip variation, and recovery, removal and clock-gating checks, and keep the
worst endpoints of every check.

1 Extraction
------------

The flow's SPEF and sign-off's SPEF of the same database are compared net by net, with each file's
C_UNIT applied. Coupling is summed per net, so every coupling capacitor counts twice. SPEF carries
no layer, so no per-layer figures are given.

======  ==========  =====  ========  =========  ===========  ===============  ========
Corner  Extraction  Nets   Total pF  Ground pF  Coupling pF  Resistance kohm  Failures
======  ==========  =====  ========  =========  ===========  ===============  ========
slow    flow        41341  455.314   268.886    186.428      6742.5
slow    sign-off    41341  455.314   268.886    186.428      6742.5           0 PASS
fast    flow        41341  357.747   211.267    146.479      6742.5
fast    sign-off    41341  357.747   211.267    146.479      6742.5           0 PASS
======  ==========  =====  ========  =========  ===========  ===============  ========

A net fails when its total, ground or coupling capacitance differs by more than 0.1% or 1 aF,
whichever is larger, when its resistance differs by more than 0.1%, when its segment count differs,
or when it is in one file only.

2 Kit and sign-off Liberty views
--------------------------------

The kit views are the flow's own Liberty files, the sign-off views the platform's files that
sign-off reads. Differences are kit minus sign-off slack in ns over the endpoints in both lists, the
worst group being the 300 worst endpoints by the kit views. An endpoint counts as better on one side
when it is more than 1 ps ahead.

=======  ======  =====  =========  ======  ======  ======  ==============  ==========  ===============  =======  ============
Mode     Corner  Check  Endpoints  Mean    Min     Max     Mean worst 300  Kit better  Sign-off better  WNS kit  WNS sign-off
=======  ======  =====  =========  ======  ======  ======  ==============  ==========  ===============  =======  ============
capture  fast    hold   1928       -0.023  -0.053  -0.005  -0.026          0           1928             0.033    0.059
capture  fast    setup  1952       -0.088  -0.175  +0.008  -0.059          36          1916             26.939   27.047
capture  slow    hold   1890       -0.040  -0.096  -0.008  -0.039          0           1890             0.182    0.209
capture  slow    setup  1968       -0.158  -0.363  +0.014  -0.112          36          1932             24.504   24.735
func     fast    hold   1857       -0.019  -0.055  -0.000  -0.021          0           1849             0.038    0.063
func     fast    setup  1946       -0.089  -0.175  -0.005  -0.112          0           1946             2.971    3.081
func     slow    hold   1869       -0.032  -0.095  -0.003  -0.037          0           1869             0.182    0.209
func     slow    setup  1981       -0.161  -0.363  -0.011  -0.241          0           1981             0.025    0.248
shift    fast    hold   1870       -0.020  -0.050  -0.005  -0.024          0           1870             0.033    0.059
shift    fast    setup  1953       -0.081  -0.175  -0.001  -0.018          0           1952             6.608    6.669
shift    slow    hold   1866       -0.035  -0.088  -0.007  -0.038          0           1866             0.182    0.209
shift    slow    setup  1972       -0.145  -0.363  -0.002  -0.040          0           1972             4.396    4.545
=======  ======  =====  =========  ======  ======  ======  ==============  ==========  ===============  =======  ============

3 Sign-off views against the sign-off run
-----------------------------------------

The worst slack on the sign-off views with the flow's SPEF is set against the sign-off run's figure
for each mode and corner. A difference beyond 5 ps fails.

=======  ===============  =====  =======  ===========  =============  =======
Mode     Corner           Check  Flow ns  Sign-off ns  Difference ps  Verdict
=======  ===============  =====  =======  ===========  =============  =======
capture  fast_1p32V_m40C  hold   0.0592   0.0592       +0.0           PASS
capture  fast_1p32V_m40C  setup  27.0466  27.0466      +0.0           PASS
capture  slow_1p08V_125C  hold   0.2092   0.2092       +0.0           PASS
capture  slow_1p08V_125C  setup  24.7352  24.7352      +0.0           PASS
func     fast_1p32V_m40C  hold   0.0628   0.0628       +0.0           PASS
func     fast_1p32V_m40C  setup  3.0807   3.0807       +0.0           PASS
func     slow_1p08V_125C  hold   0.2092   0.2092       +0.0           PASS
func     slow_1p08V_125C  setup  0.2477   0.2477       +0.0           PASS
shift    fast_1p32V_m40C  hold   0.0592   0.0592       +0.0           PASS
shift    fast_1p32V_m40C  setup  6.6687   6.6687       +0.0           PASS
shift    slow_1p08V_125C  hold   0.2091   0.2091       +0.0           PASS
shift    slow_1p08V_125C  setup  4.5449   4.5449       +0.0           PASS
=======  ===============  =====  =======  ===========  =============  =======

These figures were not compared:

- capture typ_1p20V_25C hold: no flow corner
- capture typ_1p20V_25C setup: no flow corner
- func typ_1p20V_25C hold: no flow corner
- func typ_1p20V_25C setup: no flow corner
- shift typ_1p20V_25C hold: no flow corner
- shift typ_1p20V_25C setup: no flow corner
