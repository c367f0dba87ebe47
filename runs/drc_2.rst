Run drc_2: four more DRC draws on the release databases
=======================================================

The deck of the sign-off DRC check runs on 55 of the die's 273 windows in a
draw. On the final database and GDS of ``route_5`` (release 1.0, built at
bca06b0 and judged at b7c5b1a) we ran ``signoff run
signoff/alewife_rdc.toml --only drc --seed N`` for N = 2 to 5, each on its own
``--out`` with three threads. Every draw passed, with no judged marker. The
stock-rule markers are those of the 13 or 14 rules that stock blocks break as
well, which the check counts and does not judge.

===================== ========= ========= ========= =========
figure                seed 2    seed 3    seed 4    seed 5
===================== ========= ========= ========= =========
judged markers        0         0         0         0
stock-rule markers    38,905    40,227    40,139    39,307
stock rules hit       13        14        14        14
time                  19.3 min  18.7 min  18.5 min  18.9 min
===================== ========= ========= ========= =========

The stock-rule markers of seed 2, by rule:

============== =======
rule           markers
============== =======
V6.M7.AUX.2    14,017
V2.M3.AUX.2    10,657
V4.M5.AUX.2    6,727
V5.M6.AUX.2    3,510
M1.S.2         1,588
LIG.S.4-5      1,459
V1.S.4         392
M1.S.6         353
M4.S.5         118
V0.S.1         38
M5.S.5         30
M4.S.3         11
M4.S.4         5
============== =======

The other draws hit the same rules in about the same proportions, and seeds
3 to 5 also have two M6.S.3 markers each. The check's GDS items (every wire,
via and pin of the database in the GDS, no cell that differs) passed in each
draw. With the default draw of the release run, five draws of 55 windows
have now passed; how far their windows overlap was not counted.

Release 1.0.1's database
------------------------

The build of release 1.0.1 (``route_6``) is not byte for byte route_5's (nine
cells mirrored the other way, and the route and the ECO after them), so the
same four draws ran again on its final database and GDS, from its clone at
commit 064f02e, beside its sign-off runs. Every draw passed again with no
judged marker, and the GDS items passed.

===================== ========= ========= ========= =========
figure                seed 2    seed 3    seed 4    seed 5
===================== ========= ========= ========= =========
judged markers        0         0         0         0
stock-rule markers    38,879    40,173    40,116    39,284
stock rules hit       13        13        14        14
time                  33.7 min  33.3 min  35.4 min  34.5 min
===================== ========= ========= ========= =========

These draws took longer because they shared the machine with the sign-off
runs of the release.

Release 1.0.2's database
------------------------

Release 1.0.2 (``route_8``, the clean build of 0991f36) has route_6's final
DEF byte for byte, and its GDS differs only in date fields. The four draws ran
once more on its final database and GDS, from its clone at 590514a, each on
its own ``--out`` with three threads, side by side after its release run.
Every draw passed with no judged marker, the GDS items passed, and the
stock-rule markers equal route_6's in each draw.

===================== ========= ========= ========= =========
figure                seed 2    seed 3    seed 4    seed 5
===================== ========= ========= ========= =========
judged markers        0         0         0         0
stock-rule markers    38,879    40,173    40,116    39,284
stock rules hit       13        13        14        14
time                  21.2 min  20.1 min  21.1 min  21.2 min
===================== ========= ========= ========= =========
