Run 10: release 1.0
===================

A fresh clone of commit 0b6280e with an empty build folder, then ``make signoff
SIGNOFF_FLAGS=--release`` (eight threads for the layout, four jobs for the
sign-off command), in 11365 s. The commit differs from run 09's only in the order
of ``make signoff``: the views are built before the sign-off run, since the
sign-off's planted scan fault reads the views' netlist.

The sign-off ended SIGNOFF PASS with the release bars, and every check of our
own passed. The flow built the same layout as run 09 (the ECO stage printed the
same slacks), and the sign-off read setup +73.0 ps and hold +18.0 ps, power
113.6 mW. Run 09's record gives the closure work and the figures; they hold for
this run. A CI run of ``.ci/run`` on a clean clone with an empty HOME passed
beside it.
