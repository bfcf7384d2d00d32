===========
Release 1.0
===========

Release 1.0 is commit 0be9f33. ``make signoff`` ran on a fresh clone of that
commit with an empty build folder and ended without error in 38 minutes: both
levels from the RTL to GDS, SIGNOFF PASS at ``bdm_lane`` (30 checks passed)
and at ``bdm_top`` (30 passed), every own check, the shift test through all
twenty chains, the four-state run and ``make handoff`` with its checks. The
excerpts are in ``runs/signoff``. ``signoff run --release`` then ran at both
levels in the project's checkout on that build, where the lock is compared
too.

================================  ======================  ======================
Figure                            bdm_lane                bdm_top
================================  ======================  ======================
sign-off verdict                  SIGNOFF PASS            SIGNOFF PASS
release verdict                   SIGNOFF PASS (31)       SIGNOFF PASS (31)
setup slack, slow                 +0.346 ns               +0.443 ns
hold slack, worst corner          +0.055 ns (fast)        +0.127 ns (fast)
hold buffers (own check)          2.25%                   6.88%
static IR at 1.25 x workload      VDD 0.693%, VSS 0.504%  VDD 1.025%, VSS 1.135%
IR share at 1.25 x                0.75%                   1.25%
mutants, all and control          28 of 30, 20 of 20      27 of 30, 19 of 20
outline                           740.16 x 1,625.4 um     3,090.72 x 2,060.1 um
================================  ======================  ======================

The own flat timing of both levels together gave setup +0.586 ns at the
slow corner and hold +0.079 ns at the fast corner. That check read one
typical-corner extraction at both corners, so these two figures are
optimistic; read with each corner's extraction, the same layout gives setup
+0.347 ns and hold +0.055 ns (release 1.1's records).

The clean run's lane mutants caught 27 of 30, because the proof that one
mutant (``group_real`` never reset in the correlator) changes no output did
not finish within its time; the release run proved it and caught 28. Both are
above the bar of 26.

The hand-off check read each level's hand-off set alone into a fresh timing
session per mode and corner. All 36 worst setup and hold figures lie within
1 ps of the sign-off's.

Extra rules
-----------

The top's sign-off leaves out the kit's extra DRC rules, as a release of a
block of over 10,000 cells does. They were run once on the release GDS with
sign-off's own deck (a copy of the top's configuration with
``extra_rules = true``, ``--only drc``), which splits them into six parts run
in parallel on the flat layout:

::

   PASS  drc          3 of 3 items passed, 4329 s
           note: black boxes, not checked inside: bdm_lane (passed in build/signoff/bdm_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Every part ended with 0 markers (from 295 s to 3,647 s each), as did the
front-end, back-end and well decks. The lanes' extra rules are part of the
lane's own sign-off, which passed.

The kit's stand-alone DRC script was also run on the release layout (the
build of commit efcb642, whose DEF and GDS equal the release's apart from
time stamps). Its per-layer tables reported no marker in the routing or the
standard cells, and two groups that sign-off does not judge:

- 2,560 ``metal1_pin_Offgrid`` markers, all on the Metal1 pin shapes inside
  the kit's SRAM cells (1,024 in the 256x64 cell, 512 at each 256x32
  instance). The pins are drawn on a 1 nm grid in the kit's layout, and every
  macro is placed on the 5 nm grid, so the cause lies in the kit's cells,
  which sign-off treats as black boxes.
- Density: the window density of Metal1 to Metal5 (160 windows, ``MnFil.h``)
  and their global minimum (``Mn.j``), Activ filler (``AFil.g``) and TopMetal2
  (``TM2.c``). The block carries no fill, and sign-off does not
  check density for a block. Fill is left to the chip's fill step, which
  runs on the merged chip GDS. This is open and listed in the README.

The script's run of the remaining rules in one deep-mode process had not
ended after more than two hours and is not counted here.
