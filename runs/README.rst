Runs
====

Every run of the flow that decided something is listed here, failed ones
too. Slack is at the slow corner in function mode, and hold is the worse of
the slow and fast corners. Parasitics are estimated from placement or from
global routing up to the clock tree and global routing stages, and extracted
from the routed layout after that. Area is the design area that OpenROAD
reports, macros included, and its share of the core. The record of each run
is named in the last column.

=========================== ============= ========= ========= ========= ========== ======= ==================== =======================
run                         stage reached WNS (ns)  TNS (ns)  hold (ns) overflow   DRC     area (um2)           record
=========================== ============= ========= ========= ========= ========== ======= ==================== =======================
first placement             placement     -0.331    -1.662    -0.540    0          \-      \-                   first_placement.rst
shared tie cells            placement     -0.331    -1.656    -0.540    0          \-      1,293,409 (52%)      tie_cells.rst
tree, buffer distance 100   clock tree    -0.43     -6.05     -0.22     \-         \-      \-                   clock_tree.rst
tree, buffer distance 300   clock tree    +0.103    0.000     +0.037    \-         \-      1,348,884 (54%)      clock_tree.rst
tree, distance 200, split   clock tree    +0.062    0.000     +0.026    \-         \-      1,352,677 (54%)      clock_tree.rst
trial route                 route         +1.334    0.000     -0.497    0          0       1,351,530 (54%)      routing.rst
route, extracted repair     route         +1.209    0.000     -0.054    0          \-      1,357,305 (55%)      routing.rst
lane timing fix, placed     placement     +0.640    0.000     -0.439    0          \-      1,265,208 (52%)      signoff.rst
lane timing fix, tree       clock tree    +0.264    0.000     +0.049    \-         \-      1,322,797 (54%)      signoff.rst
lane timing fix, global     global route  +0.031    0.000     +0.052    0          \-      1,323,555 (54%)      signoff.rst
first whole run             sign-off      +0.425    0.000     -0.110    0          31,403  1,324,847 (54%)      signoff.rst
write port 0.3 ns           timing only   +0.428    0.000     +0.010    0          \-      1,324,374 (54%)      signoff.rst
write port 1.0 ns, tree     clock tree    +0.253    0.000     +0.049    \-         \-      1,322,389 (54%)      signoff.rst
write port 1.0 ns, global   global route  +0.032    0.000     +0.051    0          \-      1,323,144 (54%)      signoff.rst
write port 1.0 ns, routed   route         +0.496    0.000     +0.038    0          0       1,323,329 (54%)      signoff.rst
write port 1.0 ns, sign-off sign-off      +0.357    0.000     +0.029    0          0       54.1% utilization    signoff.rst
recorded run                sign-off      +0.357    0.000     +0.029    0          0       54.1% utilization    signoff.rst
reset review, placed        placement     +0.155    0.000     -0.427    0          \-      1,267,035 (52%)      reset_review.rst
reset review, tree          clock tree    +0.114    0.000     +0.050    \-         \-      \-                   reset_review.rst
reset review, global        global route  +0.003    0.000     +0.050    0          \-      1,324,575 (54%)      reset_review.rst
reset review, routed        route         +0.530    0.000     +0.040    0          0       1,324,998 (54%)      reset_review.rst
reset review, recorded      sign-off      +0.382    0.000     +0.035    0          0       54.2% utilization    reset_review.rst
reset review, make signoff  sign-off      +0.382    0.000     +0.035    0          0       54.2% utilization    reset_review.rst
rebuilt, die area goal      sign-off      +0.382    0.000     +0.035    0          0       54.2% utilization    eco.rst
frozen, updated rules       timing only   +0.203    0.000     +0.039    \-         \-      1,324,998 (54%)      eco.rst
ECO, first route            route         +0.399    0.000     +0.037    0          0       \-                   eco.rst
ECO, port hold buffer       route         +0.387    0.000     +0.038    0          0       1,336,608 (55%)      eco.rst
ECO, first sign-off         sign-off      \-        \-        \-        0          \-      \-                   eco.rst
ECO, recorded               sign-off      +0.366    0.000     +0.038    0          0       1,336,608 (55%)      eco.rst
release runs, both          sign-off      +0.366    0.000     +0.035    0          0       \-                   release.rst
make signoff, both designs  sign-off      +0.366    0.000     +0.035    0          0       \-                   release.rst
capture, frozen as built    timing only   +3.861    0.000     +0.035    0          \-      \-                   release.rst
ECO, three-mode repair      sign-off      +0.369    0.000     +0.050    0          0       1,336,652 (55%)      eco.rst
stuck-at patterns, both     patterns      \-        \-        \-        \-         \-      \-                   atpg.rst
make signoff 1.1, both      sign-off      +0.369    0.000     +0.035    0          0       \-                   release.rst
compact, placed             placement     +0.636    0.000     -0.613    0          \-      1,273,008 (69%)      compact.rst
compact, tree               clock tree    +0.229    0.000     +0.049    \-         \-      1,329,501 (72%)      compact.rst
compact, global             global route  +0.019    0.000     +0.050    0          \-      1,330,263 (72%)      compact.rst
compact, routed             route         +0.442    0.000     +0.054    0          0       1,330,312 (72%)      compact.rst
compact, first sign-off     sign-off      \-        \-        \-        0          0       \-                   compact.rst
compact, ECO, no margin     route         +0.342    0.000     +0.050    0          0       \-                   compact.rst
compact, ECO, slew margin   route         +0.342    0.000     +0.050    0          0       1,330,508 (72%)      compact.rst
compact, recorded           sign-off      +0.412    0.000     +0.029    0          0       71.8% utilization    compact.rst
make signoff 1.3, three     sign-off      +0.369    0.000     +0.029    0          0       \-                   release.rst
core reset, placed          placement     +0.193    0.000     -0.411    0          \-      1,267,284 (52%)      core_reset.rst
core reset, tree            clock tree    +0.212    0.000     +0.050    \-         \-      1,324,642 (54%)      core_reset.rst
core reset, global          global route  -0.053    -0.053    +0.051    0          \-      1,325,352 (54%)      core_reset.rst
core reset, routed          route         +0.305    0.000     +0.047    0          0       1,325,515 (54%)      core_reset.rst
core reset, sign-off        sign-off      +0.254    0.000     +0.005    0          0       \-                   core_reset.rst
frozen closure, first       route         +0.184    0.000     +0.050    0          0       1,325,765 (54%)      core_reset.rst
frozen closure, ports kept  route         +0.198    0.000     +0.050    0          0       1,325,740 (54%)      core_reset.rst
ECO, rebuilt frozen         sign-off      +0.136    0.000     +0.044    0          0       \-                   eco.rst
compact, rebuilt, global    global route  -0.132    -0.136    +0.053    0          \-      1,331,938 (72%)      core_reset.rst
compact, rebuilt, routed    route         +0.348    0.000     +0.051    0          0       1,332,056 (72%)      core_reset.rst
compact, rebuilt, closure   sign-off      +0.155    0.000     +0.050    0          0       1,332,161 (72%)      core_reset.rst
frozen closure, diodes      route         +0.198    0.000     +0.050    0          0       \-                   antenna.rst
ECO, diodes                 route         +0.141    0.000     +0.043    0          0       \-                   antenna.rst
compact closure, diodes     route         +0.217    0.000     +0.051    0          0       \-                   antenna.rst
=========================== ============= ========= ========= ========= ========== ======= ==================== =======================
