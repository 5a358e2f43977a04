Run t28: the bucket select from a register
==========================================

Run t28 takes the RTL of de44a61 through the flow of de7bab5 at eight threads,
from synthesis to the route stage's last global route (``build/flow28``,
``5_1_grt``). Its detailed route was not started in earnest: it was stopped in
pin access, since it could not end, and sign-off could not run, before this
record had to land. Synthesis ran without the ``--no-implicit-memories``
setting of 63af55e, which came later.

Cause and fix
-------------

Run t27 (f310bd1) ended its detailed route at -139.4 ps of setup at SS, on 311
endpoints. Every worst path started at ``u_window2.slot_command[129]``, slot
1's source bit, and spent 313 ps from the flop's output through the 5-to-32
bucket decode (three buffers and an OR5 at 58 ps of slew) before it reached
the bucket select, the level compare and ``u_arbiter.candidate``. The decode
depends only on the slot's command, which is written once at the fill.

Each window slot now keeps its bucket as a one-hot word of 32 bits beside the
command, decoded on the fill path and written at the same gated edge, and
``qrb_bucket`` selects with it directly. The fill path into the slot had 521 ps
or more of slack at SS on run t27's final database, so it can carry the
decode. The bench (lock, design, bench) passes on de44a61, and nothing else in
the RTL changed.

Stages
------

==================  ========  ========================  ========================
stage               time (s)  t28 (de44a61)             t27 (f310bd1)
==================  ========  ========================  ========================
global placement    863
placement repair    127       setup -0.2 ps (ideal)     +1.1 ps (ideal)
clock tree          1,069
tree repair         543       setup -2.5 ps (TNS        -29.0 ps (TNS -362.5),
                              -2.5), hold +27.8 SS and  hold +23.8 SS and +8.4
                              +9.9 FF                   FF
route stage         1,045     first route: -28.9 ps     -104.7 ps (TNS -8,514.7)
                              (TNS -1,783.0)
last global route   499       no overflow; setup        no overflow; setup -98.0
                              -44.1 ps (TNS -137.4),    ps (TNS -1,298.9), hold
                              hold +8.2 SS and -9.2 FF  -17.8 SS and -24.0 FF
==================  ========  ========================  ========================

Figures are the flow's reports (``reports/*_summary.rpt``) on global-route
estimates, setup at SS and hold at FF. Design area less macros at the last
global route is 15,494 um2 (t27: 15,592). Register clock spread is 73.1 ps at
SS and 50.2 ps at FF, clock transition 101.2 ps at SS.

At the last global route two paths are worse than -9 ps. Both run from the
bucket registers (``u_bucket.level[1][170]`` at -44.1 ps and
``u_bucket.charged[12]`` at -38.7 ps) through the select, the level compare and
its carry chain into ``u_arbiter.candidate``. The data path no longer starts
with a decode. What is left is clock skew: the launching bucket flop sees the
clock at 442.5 ps and the capturing candidate flop at 349.4 ps, 93 ps earlier,
so the arbiter's candidate registers are still clocked early. The next
worst paths, -9.0 ps and less, run from port 0's AW skid to the tag table.

Not run or not met
------------------

- Detailed route, ECO, finish, GDS, views, own checks and sign-off were not
  run on this database. Whether the grant loop meets timing after routing is
  not shown.
- The candidate registers' early clock (93 ps on the worst path) is not
  addressed in the tree.
- ``runs/t28-place.png`` shows the placement density of ``3_place``.
