=============
Design review
=============

The plan was reviewed before design work started, in passes that were given
only the statement of work and the plan. The passes worked concrete cases
through it and recomputed its budgets from the LEF and Liberty files of the
kit. Rows 1 to 12 are their findings. Rows 13 to 17 were found on
a second reading of the plan, rows 18 to 21 on a reading of the RTL and
documents after both levels were routed, rows 22 to 27 on the plan for
release 1.1's power and area recovery, and rows 28 to 32 on the plan for
release 1.2's spare cells and metal-only revision. Rows 39 to 41 were found on
the plan for release 1.3's 150 MHz speed grade, and rows 42 to 46 on the plan
for release 1.4's fill, rule decks and current density. Rows 47 to 55 were
found on the plan for release 1.5's configuration interlock (revision 3), in a
pass that also read the built design's RTL, ECO scripts and run records. Every
fix is part of the specification. The last column names the bench run or check that covers
the case, or the later step that adds it. It records what covers a case, not a result.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A five-stage phase loop (lookup, multiply, detector, loop filter and NCO
       update in separate registers) lets a correction from point n act first
       on point n+3, so the loop gain differs from the reference model.
     - serious
     - Four stages, with the loop filter and the NCO update in one.
     - Lane assertion on the four-cycle NCO-to-NCO latency. ``+test=workload``
       compares the records with the model.
   * - 2
     - With no definition, points counted over elapsed time give 254 Msym/s
       for 512-symbol bursts with preamble and guard, against a limit of
       280.0 and a ceiling of 280.03 Msym/s at 7.142 ns.
     - serious
     - Figure defined as 4 x 0.5 x f x (1 - lost / sent) over a full-rate
       window of back-to-back bursts.
     - ``+test=workload`` prints the figure. ``+test=drop`` withholds input
       and shows that the figure falls.
   * - 3
     - A 12-bit APB address reaches 4 KiB, while the statistics banks alone
       take 4 KiB and the plan another 1 KiB, besides the registers.
     - serious
     - ``apb_paddr`` widened to 16 bits.
     - ``+test=apb_map`` reads every statistics word and writes and reads
       back every plan word.
   * - 4
     - The testbench cannot see inside the lane, so neither fixed latency (the
       four-cycle loop and the 40 cycles to estimates) can be checked.
     - minor
     - Concurrent assertions in the lane RTL.
     - Lane assertions, exercised by every bench run, with a mutant or
       deliberate fault that makes each one fire.
   * - 5
     - A standard falling-edge ``tdo`` at 25 MHz has 20 - 20 - 1.0 = -1.0 ns
       against the 20 ns output budget, before clock-to-output.
     - serious
     - ``tdo`` launched from a rising-edge register, with the deviation
       documented.
     - Sign-off timing of ``tdo`` in every mode. ``+test=tap`` samples
       ``tdo`` at the documented edge.
   * - 6
     - The SRAMs are never cleared. Started from all ones, every histogram
       counter is saturated and the statistics counts wrap, and the unwritten
       plan is unknown in a four-state run.
     - serious
     - Parallel 256-cycle clear of the histogram and statistics banks after
       every core reset and MBIST run. The scheduler waits for an enable bit
       that resets to 0.
     - Sign-off netlist bench runs from all-ones and random SRAM contents.
       ``+test=reset_each``. Own four-state simulation in which no control
       output is unknown after reset.
   * - 7
     - An MBIST start from the TAP in mid-frame takes all 15 macros away from
       live traffic for 2,560 cycles, overwriting the plan, corrupting the
       histograms and losing records. A start during core reset is undefined,
       and ``A_BIST_EN`` switches without a timing check.
     - serious
     - A start is accepted only once the first clear after reset has ended,
       with the scheduler stopped, every lane idle, both statistics banks idle
       and no APB access on the clk side. Any other start is refused with a
       status bit. The lanes report neither ready nor idle from the start until
       the histogram and statistics banks have been cleared after the run.
       ``A_BIST_EN`` changes only while the macro is disabled, with an idle
       cycle on each side.
     - ``+test=mbist`` (start during traffic and during core reset refused,
       idle start passes). Routed-netlist MBIST run, added with the first
       routed database.
   * - 8
     - The IR split assumed the workload power is the larger. All-macro MBIST
       draws about 70 mW of SRAM power against 33 mW, so a grid that just
       meets 1.6% at workload reaches about 2.3% at 1.25 times the MBIST power,
       which sign-off does not measure.
     - serious
     - Own IR run on the MBIST activity at 1.25 times the power, with the same
       shares. The grid is sized for the larger case.
     - Own IR script on the routed top and lane, added in the next step, which
       fails when a case is over. A run record with both cases.
   * - 9
     - Histogram banks rotated to face inward put their Metal4 supply bars east
       to west, parallel to the horizontal Metal5 straps, so no strap crosses
       them.
     - serious
     - Every macro in R0, MX, MY or R180. The two banks stacked against the
       east edge of the lane, facing each other.
     - Placement-stage check of macro orientations in CI. Sign-off macro and
       grid checks.
   * - 10
     - A clock budget of 3.0 + 1.8 ns left 0.06 ns after the 5% derate, and
       the skew came to 0.94 ns with derate against 0.7 ns.
     - minor
     - Insertion judged with derate at the slow corner, skew as the spread of
       arrival at each corner. Trunk 2.7 ns, lane 1.7 ns, lane skew 0.3 ns and
       lane pin spread 0.3 ns.
     - Own clock insertion and skew script on flat timing of the routed
       design, added in a later step.
   * - 11
     - The lane area left out about 7,300 um2 of hold cells for about 450 SRAM
       inputs that need 0.5 to 1.4 ns of hold.
     - minor
     - Included, which makes the lane about 740 x 1,590 um.
     - Utilization in the CI floorplan check. Own hold-buffer area script,
       added in a later step.
   * - 12
     - The plan called the locked ``cells`` values ceilings, but the sign-off
       size check allows 1.5 times them.
     - minor
     - Wording corrected.
     - Sign-off size check.
   * - 13
     - A stream output must be at its pin 3.54 ns after the clock edge. From
       registers balanced to the lanes, whose clock arrives at 4.62 ns with
       derate, that is -1.08 ns before clock-to-output.
     - serious
     - The port budgets count from the mean clock arrival at the registers,
       to which the chip balances its tree, so the stream output has 3.54 ns
       from its register's clock. The stream port registers form a module of
       their own at the east pins, fed from the core by a plain register
       stage and clocked from the balanced tree. An early branch gains
       nothing against that reference.
     - Sign-off port timing of ``m_axis_*`` at every corner, and the port-skew
       item of its clock check, which fails a port register clocked more than
       0.5 ns from the mean arrival.
   * - 14
     - A core reset alone lets the scheduler restart during the clear sweep,
       on a plan that the reset may have damaged.
     - serious
     - A clk-domain run flag is cleared by the core reset and set only by an
       enable write after the clear ends. Software rewrites the plan after
       every core reset.
     - ``+test=reset_each`` (core reset in mid-traffic, with no window until
       the new enable, and an enable write inside the clear sweep that must be
       refused). ``+test=reset_min``.
   * - 15
     - A histogram dump that a burst pauses holds the stream in the middle of
       a packet, so the records of other lanes back up and are lost.
     - serious
     - Dumps go out in 16-bin packets that carry lane, slot and first bin.
       Each packet is sent only after its bins are read, and queued records go
       between packets. The record queue holds 8 records and the output stage
       one more, which covers the records that can arrive while one packet is
       sent.
     - ``+test=dump`` (dump against counting in the same bank, with the stream
       stalled). ``+test=collide``.
   * - 16
     - Nothing keeps APB accesses and the scheduler enable away from the SRAMs
       during MBIST, so a plan write or an enable can disturb the macros under
       test.
     - serious
     - A start that meets an APB access on the clk side, a record update or a
       clear sweep is refused, so none is cut off. During the run and its final
       clear the SRAM windows and DUMP answer with ``apb_pslverr``, and an
       enable is refused with ``apb_pslverr`` and the pclk-side
       STATUS.ENABLE_REFUSED. Plan and configuration writes are refused while
       the scheduler runs.
     - ``+test=mbist_apb`` (plan access and enable during a run).
       ``+test=mbist``.
   * - 17
     - The behaviour when ``sample_valid`` drops was undefined, so a gap could
       shift a loop correction, stall the buffer reader at burst end or stretch
       a window.
     - serious
     - Corrections apply by point count, the buffer drains after input stops,
       and scheduler windows count clock cycles while lane processing counts
       valid samples.
     - ``+test=gaps`` (gaps inside a burst and at its end, compared with the
       model). Lane assertions.
   * - 18
     - ``u_mbist_ctrl`` changed DONE, PASS and BUSY in one clk cycle, and all
       three crossed to ``tck`` and ``pclk`` on parallel two-flop
       synchronizers. At the first ``tck`` edge after that cycle DONE could
       resolve to 1 and PASS to its old 0, so the TAP captured done with pass 0
       and an empty fail map, a false MBIST fail on the tester. No zero-delay
       simulation shows it.
     - serious
     - PASS is taken with the fail map at the end of the march, a whole clear
       before DONE rises, and both hold until sixteen cycles after DONE falls.
       The TAP and the APB STATUS take them only while their synchronized DONE
       is high, and show DONE one edge later, so the sign-off configuration
       lists them as qualified by DONE. BUSY and DONE change sixteen cycles
       apart. The other status words that cross were checked: STATUS holds
       independent flags (CORE_READY, RUN, DUMP_BUSY, SRAM_LOCKED), and
       MBIST_FAIL and the other registers are read in the clk domain through
       the APB handshake.
     - Controller assertions ``result_settled`` and ``result_held`` (twelve
       cycles, two ``tck`` periods, on each side of a change of DONE), which
       failed on the previous RTL in ``+test=mbist``. ``+test=mbist``,
       ``+test=tap``, ``+test=mbist_apb``. Sign-off crossings.
   * - 19
     - The scheduler opened at most four windows in five cycles when more than
       four plan entries were due in consecutive cycles, while the Top Units
       chapter and the model open one a cycle.
     - minor
     - The entry queue has eight places. An entry holds its place for five
       cycles, so five places or more sustain one window a cycle.
     - ``+test=drop``, whose case frames has six plan entries due in
       consecutive cycles and compares records and statistics with the model.
       It failed on the four-place queue.
   * - 20
     - The lane's acquisition-latency assertion fired on legal input when
       ``sample_valid`` dropped for more than about 18 cycles right after a
       preamble, since the estimates then follow the first payload sample.
     - minor
     - The Specification states that the cycles without a sample that follow
       the last preamble sample are not counted, in the bound and in the guard
       time, and the assertion checks exactly that.
     - ``+test=gaps`` (a gap of 30 cycles after a preamble, at timing offsets
       of 0.25 and -0.1 sample), on which the previous forms of the assertion
       fired. Lane assertion ``acquisition_latency``.
   * - 21
     - Mutants of the top that survive every run: ``point_last`` in a lane
       interpolator never reset, the first stage of ``u_mbist_ctrl``'s start
       synchronizer never reset and the statistics hold-off test stuck at true
       (the final draw), and ``core_lane_idle`` in ``u_port0`` never reset (an
       earlier draw). The case asked whether a port, cycle or reset order
       shows any of them.
     - none
     - No change, since none can show. The two registers take 0 at the first
       ``clk`` edge after their reset asserts, because their inputs are reset
       to 0 asynchronously, and every reader is cleared by the same reset and
       leaves it no earlier than the second edge, for any reset length. The
       synchronizer stage is 0 two ``clk`` edges after the TAP drops its
       request, which it does within three ``tck`` edges (120 ns) of the core
       reset, well inside the 300 ns minimum. A bank that starts an update in
       cycle t keeps its accept low through t+9, while the lane's copy of
       ``rec_valid`` falls from t+4, so the hold-off never decides.
     - Sign-off mutants, which list them as survivors within the bar (27 of
       30 at the top). Verification, Limits.
   * - 22
     - A gate whose enable is the group's load condition alone leaves its
       registers uncleared by reset in simulation: with the core reset low
       from the start (no falling edge) and no APB write during reset, the
       gate passes no edge, so a configuration register or
       ``bdm_mbist_ctrl.done`` keeps its random start value.
     - serious
     - Every enable of a group with a reset is its load condition or its
       reset asserted, as the correlator's gate already was, and the reset
       term is timed with the enable as the gate cell's setup and hold check.
       Storage without a reset takes no reset term.
     - The locked bench's runs on the netlists from random starts with every
       reset low from time zero (``gate-random``), which fail on the
       deliberate fault that drops the WINDOW gate's reset term. The
       four-state run with the resets low from time zero cannot show that
       fault, because the reset synchronizer's output goes from X to 0, a
       falling edge that clears every register with an asynchronous reset
       (Gate-Level Simulation chapter).
   * - 23
     - Gating the registers that drive or capture the lane boundary (the
       burst record's and histogram dump's output registers, the lane ports'
       ``core_*`` registers) moves one side's clock by a gate delay, on a
       boundary that had no spare hold margin (-0.225 ns at
       ``dump_first_bin[2]`` in a closure run).
     - serious
     - Every register that drives or captures a lane or top port stays
       ungated.
     - The placement-stage check that no port register is behind a gate
       (``check-lane``, ``check-top``; it failed on a database with one port
       register moved behind a gate). Own flat timing of the paths across the
       lane pins in every mode at both corners.
   * - 24
     - Many candidate groups load in every cycle (the statistics sum pipeline,
       the histogram's request registers, the burst buffer's write
       registers), so a gate on their load condition saves nothing, and the
       top's target could not be shown reachable from the rest.
     - serious
     - Valid-based load enables for such pipelines, stated in the Clock
       Gating section of the specification. Candidates were confirmed by a
       per-group estimate from release 1.0's workload before the RTL changed,
       and the top's own power has its own target.
     - The record Release 1.0 register power by group, then sign-off power
       at both levels (goals in the sign-off configurations). The locked
       bench's model comparisons show no port change.
   * - 25
     - The top's balance step took the midpoint of the lane view's minimum and
       maximum tree paths. Gated lane registers one gate deeper move that
       midpoint while the ungated port registers stay, so the boundary's top
       side would be balanced to a point that they are not at.
     - serious
     - The lane's flow writes its port registers' mean clock arrival beside
       its views, and the top's balance step takes that as its reference.
     - The balance step's log line of the reference it used. Own flat timing
       of the paths across the lane pins at both corners.
   * - 26
     - A lane target met by the idle MBIST registers and the packet buffer
       alone, and a top target that counted the lanes' cut, would not show the
       top's own recovery.
     - minor
     - Lane at most 20.9 mW, the top's own power (sign-off power less every
       macro) at most 28.1 mW, the top at most 111.7 mW.
     - Sign-off goals at both levels in the release run.
   * - 27
     - The TAP's instruction register loads in every ``tck`` cycle in
       Test-Logic-Reset, and the APB and TAP clocks add little to the
       workload's power, so gates there would save nothing.
     - minor
     - TAP and APB registers stay ungated.
     - None needed.
   * - 28
     - Spare flip-flops with their clock on a tie-low leave about 90 register
       clock pins unclocked in each lane. The placement-stage check counts
       every ``check_setup`` warning and sign-off's ``constrained`` item needs
       a clean ``check_setup``, so both fail at every level, and such a flop
       could never be used without a new clock-tree sink.
     - serious
     - One scan flop per group, its clock on the core clock tree, its reset
       inactive, its data on a tie-low, and stitched into a scan chain.
     - Placement-stage check (``check-lane``, ``check-top``) and sign-off
       ``constrained`` with the spares in. Shift test through all twenty
       chains with the spare flops in them.
   * - 29
     - A 150 um grid cannot cover every register within 150 um beside the
       histogram banks' keep-outs (best found 156 um with 47 groups), and a
       225 um2 group with two flops and four tie cells needs 56 groups, 3.5%
       of the lane's cell area, above the 3% band.
     - serious
     - A grid of about 120 x 150 um with its offset chosen against the
       macros, and one flop per group, so about 189 um2 a group.
     - Own spare check of each level's spare area and of the farthest
       register from a group, seen to fail on a database with one group
       removed.
   * - 30
     - The flow's tie fanout repair gives each load of a tie cell its own new
       tie cell and removes the original, so a revision bit becomes several
       nets (APB read logic and TAP capture). An ECO that moves one of them
       reads revision 2 on APB and 1 on the TAP. Joining a bit's loads onto a
       group tie-low that already has seven or eight loads exceeds the fanout
       limit of 8.
     - serious
     - The revision wrapper's tie cells and nets are held before the repair.
       The ECO moves every load of a bit, and takes a 0 from a tie-low that
       stays within eight loads.
     - Gate-level run of the ECO's routed netlist reading ``ID`` and
       ``IDCODE`` at revision 2, and sign-off ``electrical`` of
       ``bdm_top_rev2``, with the ECO scripts at commit 5393ed5.
   * - 31
     - The frozen comparison started from the base's routed database, which
       OpenROAD cannot read (it is the router's own format), so the frozen
       check could never run.
     - serious
     - The start is the base's final top DEF.
     - Sign-off ``frozen`` of ``bdm_top_rev2``, with the ECO scripts at
       commit 5393ed5.
   * - 32
     - An area allowance of 367,500 um2 for the lane relaxed release 1.1's
       364,723 um2, and the lane's sign-off goal on ``cell_area_um2``, which
       counts the spares, would fail by about 9,000 um2.
     - serious
     - Lane at most 364,723 um2 and top at most 427,500 um2 with the spares
       left out, by the own spare check. Each level's sign-off area goal is
       that limit plus its fixed spare area, with the reason beside it.
     - Own spare check and sign-off goals at both levels.

   * - 33
     - With the spare flops on the lane's root tree, each flop's clock pin and
       its share of the tree drew about 10 uW in the workload, not the 4 uW
       allowed, and the lane drew 18.58 mW against its 18.4 mW target.
     - serious
     - The lane's spare flops hang on eight spare clock gates, one per
       360 x 450 um tile, enabled by the MBIST mode register and by
       ``scan_en``. An ECO that uses one also ties its gate's enable high.
     - Lane sign-off power goal; sign-off ``constrained`` and the
       placement-stage check with the gates in; shift test through the
       chains that hold the spare flops.
   * - 34
     - With the spare groups fixed before placement, timing-driven placement
       built a ``scan_en`` tree 26 to 28 cells deep while the placement
       constraints held it at 0. At the tree it missed the shift budget by
       3.8 ns, and the repair that followed strung buffers onto the reset
       net, so the lane missed setup by 0.16 ns at sign-off.
     - serious
     - The tree's cells are removed after global placement and the resize
       step builds it again by fanout, at both levels. Superseded by row 35.
     - Lane and top sign-off setup in every mode.
   * - 35
     - Left to the resize step, the rebuilt ``scan_en`` tree came out 21 cells
       deep (590 of the smallest buffers in a lane), and the timing repair
       sized it up to 6,300 um2, against 5,000 um2 in release 1.1; with the
       spares' own cells that put the lane's standard-cell area 224 um2 over
       its release 1.2 limit.
     - serious
     - The placement hook builds the new tree itself: loads in groups of
       eight along a space-filling curve, each buffer at the middle of its
       loads, three levels.
     - Own spare check (standard-cell area with the spares left out) and
       sign-off's ``cell_area_um2`` goal of the lane; sign-off setup in shift.
   * - 36
     - The tree builder times its nets on straight wires, but a net from a
       tree cell south of a histogram bank to a load north of it is routed
       round the bank: 830 um of wire for 230 um apart, 0.243 ns of
       clock-path transition against 0.225 ns. The builder also aims its inner
       edges at the limit itself, so routing left some 2 ps under it.
     - serious
     - After the tree, cells whose nets a keep-out cuts are sized by the way
       round, a repeater goes at the macro's corner where a clock gate drives
       the cell, and any inner edge over 0.19 ns on the estimate is sized up.
     - Own flat timing's clock-path transition at both corners.
   * - 37
     - The top's chains, stitched by location, alternated between registers on
       the clock root and registers behind gates, which take the edge up to
       0.4 ns later; 404 hold cells on the shift paths put the top over its
       hold-cell limit (10,221 um2 against 6,700). A gate that the balance step
       hangs on a net of the upper tree far from its driver also got a 0.26 ns
       clock edge.
     - serious
     - Each band of a top chain runs through the gated branches before the
       root's registers; the core tree's skew bound is 0.08 ns; moved gates far
       from their net's driver get a repeater.
     - Own hold-cell check at the top, the shift test through all twenty
       chains, own flat timing's clock-path transition.
   * - 38
     - One hand-off SDC per mode names one reference register for all three
       corners, while sign-off takes the register nearest the mean arrival at
       each corner; the top's views then timed some paths 5.6 to 8.9 ps from
       sign-off, against the 5 ps agreement.
     - minor
     - The hand-off holds one SDC per mode and corner, each written in a
       session of that corner alone.
     - Hand-off timing check, every mode and corner at both levels.
   * - 39
     - The top is timed and repaired through the lane's timing view, so its
       repair and its sign-off see a boundary path only as the view gives
       it. Where the view is optimistic (a clock latency built into the
       view, common-path credit or derates counted otherwise than in flat
       timing), a boundary path that fails at 6.666 ns in flat timing shows
       slack at the top's sign-off, no repair acts on it, and the hand-off
       Liberty carries the error to chip integration.
     - serious
     - The own boundary check reports the worst boundary paths in each
       direction at both corners and both grades, with the slack that the
       top's view gives each path beside its flat slack, and fails where the
       two differ by more than 20 ps. A gap is fixed at its cause: in the
       view, or in the top's layout where a lane output's long wire leaves
       the view's single load short of the real line (the hold stage puts a
       repeater beside each lane pin whose net runs over 0.8 mm). The top's
       flow reports flat boundary timing after the clock tree and after
       routing.
     - ``make own-boundary-140`` and ``own-boundary-150`` in the own
       checks. ``make own-boundary-fail``, which must fail on a lane view
       whose clock latency is shifted by 50 ps. The flat boundary report in
       the top flow's log after the tree and after hold repair on the routed
       database.
   * - 40
     - The release 1.3 base has new base layers but reads revision 1
       (``ID`` 0x42444D01, ``IDCODE`` 0x1BD01001), as release 1.2's base
       does, so a test program cannot tell a part of one from a part of the
       other, although only release 1.3 is signed off at 150 MHz.
     - serious
     - None in release 1.3, since the locked testbench expects revision 1
       in the base and no release has been fabricated. Revision 4, the next
       base, reads a revision of its own (Interface chapter, Revisions).
     - The testbench and the gate-level MBIST run, which expect revision 4
       in ``ID`` and ``IDCODE``.
   * - 41
     - The 150 MHz power limits of 19.7, 100.9 and 30.1 mW lay below the
       140 MHz limits scaled by 150.02 / 140.02 (19.714, 100.926 and
       30.106 mW), so a lane at 18.39 mW meets its 140 MHz limit and fails
       the 150 MHz one at 19.703 mW.
     - minor
     - 19.72, 100.93 and 30.11 mW, each the 140 MHz limit times the clock
       ratio, rounded up, derived once in the specification.
     - Sign-off power goals of ``bdm_lane_150`` and ``bdm_top_150`` beside
       those of the 140 MHz configurations, in the release run.
   * - 42
     - The kit's density deck always checks TM2.c, TopMetal2 at least 25% of
       the layout. A lane has no TopMetal2 (its routing and grid stop at
       TopMetal1, and its SRAMs draw none), so a lane run with density on
       reads 0% and fails. The kit allows no waiver, and a lane that does not
       pass leaves the top open, so all six configurations would end OPEN.
     - serious
     - The density rules run in the top's configurations, on the top's GDS
       with the lanes merged, where the lanes' layers are judged as well. The
       lane configurations leave density out and give the reason beside the
       setting.
     - Density items of the sign-off of ``bdm_top`` and ``bdm_top_150``
       (``density = true``); the reason beside ``density = false`` in
       ``bdm_lane`` and ``bdm_lane_150``.
   * - 43
     - Metal fill alone cannot bring global Activ to 35% (AFil.g). Plain filler
       cells held about 60% of the lane's row area at 10 to 28% Activ, against
       37 to 49% in logic cells and SRAMs, so the lane would stay near 34.6%,
       and the top, three quarters of it lanes, with it.
     - serious
     - Decap cells in place of plain filler cells in every gap of four sites
       or more, placed before detailed routing so that the router keeps clear
       of their Metal1 (M1.b). The first attempt met AFil.g (lane Activ 32.9%
       in release 1.3, 39.0% with decap cells), so no second one was needed.
     - Density of the lane and top GDS before and after, in the release 1.4
       run record; density items of the top's sign-off; ``own-fill-timing-140``
       and ``own-fill-timing-150`` and sign-off timing of every
       configuration on the final layout.
   * - 44
     - Activ and GatPoly are not in the technology LEF, so their fill can exist
       only in the GDS. Revision 2's GDS is streamed from the ECO's database
       and would lose it, a front-end mask change in a metal-only ECO that
       ``[frozen]``, which compares the database's instances, cannot see.
     - serious
     - One scripted step adds Activ and GatPoly fill to the streamed GDS of
       each level and, unchanged, of revision 2. An own check compares every
       front-end layer of the base's and revision 2's GDS and fails on any
       difference.
     - ``own-frontend``, and ``own-frontend-fail``, which must fail on a copy
       of the base's GDS with one fill tile moved; sign-off of
       ``bdm_top_rev2`` and ``bdm_top_rev2_150``. These run with the ECO
       scripts at commit 5393ed5.
   * - 45
     - The sign-off command's currents come from its workload run at the
       typical corner. The specification's case, 1.25 times the larger of the
       workload and MBIST powers at 150 MHz, is 2.9 times that at the top
       (261.6 against 89.98 mW) and 3.5 times in a lane, so a via read at 35%
       of its limit is at about 102% in that case. The plan also took the IR
       session to draw each lane's current at one point, which would show a
       false hot spot at one TopVia2 joint.
     - serious
     - An own check takes segment and via currents from the project's IR
       session in the specification's case, at both levels, and at the top
       draws each lane's current at its TopVia2 joints in the shares that the
       lane's own run gives them. The check found that the grid analysis
       already spreads a macro's power evenly over the grid nodes on its pins,
       and a lane's over its joints, not at one point.
     - ``own-em`` at both levels; ``own-em-fail``, which must fail both levels
       with every limit times 0.1; figures per layer in the release 1.4 run
       record.
   * - 46
     - The top's channel straps run 1.44 and 2.40 um from lane 1's east and
       west edges, and the kit sets no fill keep-back from an outline. Lane
       TopMetal1 fill at the edge would break TM1Fil.c (3 um to drawn
       TopMetal1), and lane fill facing top fill would break TM1Fil.b and
       MFil.b. The top's sign-off checks a lane's drawn metal but not its
       fill, so these markers would first show in the chip's DRC.
     - serious
     - Each level's abstract leaves the other level only a band of 1.2 um
       inside its outline, and each level keeps its fill back from its own
       outline, and the top from every lane outline, by that band and the
       kit's fill-to-metal spacing: 2 um on Metal1 to Metal5 and 4.5 um on
       TopMetal1 and TopMetal2. The plan's 0.42 um on Metal1 to Metal5 left
       lane fill 0.23 um from the top's rail via stacks, which reach 0.99 um
       into a lane; the flattened run found it (327 MFil.c markers). The
       kit's main and extra rules run on the top's final GDS with the lanes
       flattened in, as the last step of ``make signoff``.
     - ``make drc-windows`` (main and extra rules in 40 windows of the
       flattened top, in ``make signoff``), with its marker counts in the
       release 1.6.2 run record; ``make drc-flat`` for the main tables and
       density in one process.
   * - 47
     - The plan added a term for window starts in flight, but the top sees a
       start only in the scheduler's pulse register and the two port stages
       (cycles 0 to 2 after issue), while the idle flag falls at cycle 6. No
       write can reach that gap anyway: after the CTRL write that clears RUN,
       the acknowledge and the next access each cross a two-flop synchronizer
       and the 20 ns ``pclk``, so the first configuration write is decided
       about 20 cycles later. The term would add twelve long inputs across
       2.3 mm and logic that can never act, whose mutants no test can kill.
     - serious
     - No term for starts in flight. The Interface chapter derives the bound
       (at least 20 cycles at 140 MHz and 22 at 150 MHz) and the clock ratio
       that it rests on. An assertion in the top checks that no
       configuration write is accepted within six cycles of a window start.
     - ``config_write_after_starts`` in every RTL run.
       ``make -f tools/interlock.mk interlock-rtl``, whose monitor beside the
       bench prints the measured gap at both grades (22 and 24 cycles on
       revision 3).
   * - 48
     - The idle flag that the plan reuses is low for more than the plan's
       causes: also while a record is pending or held, a dump is requested or
       running, and the lane is not ready (clear sweep, MBIST). With the stream
       stalled (the bench's overflow case), revision 3 refuses every
       configuration write for as long as ``m_axis_tready`` stays low, where
       revisions 1 and 2 accept it harmlessly, and a bench written from the
       plan's wording would expect OKAY.
     - serious
     - The Interface chapter gives the rule exactly as the flag is formed and
       lists every cause, says that a stalled stream keeps writes refused,
       and tells software to drain the stream, let dumps finish and repeat a
       refused write.
     - The directed interlock phases of ``collide`` with ``m_axis_tready``
       held low (refused, then accepted within a stated number of cycles
       after it rises), of ``dump`` with a dump running and of ``mbist_apb``
       with MBIST running.
   * - 49
     - Only THRESHOLD and LOOP carry the hazard. WINDOW is read only when a
       window opens, and none opens after RUN falls; THRESHOLD acts only while
       a window searches; LOOP acts on every tracked point. A test that clears
       RUN during a burst shows a differing record on revision 2 for LOOP
       alone, so the change's reason would rest on one register.
     - serious
     - The Interface chapter states the hazard per register, and that WINDOW
       takes the rule by choice. The directed test clears RUN in two phases:
       while windows search, with THRESHOLD writes (a missed preamble on the
       base), and during tracking, with LOOP writes.
     - Both phases in ``apb_map`` on the RTL and on the routed netlists
       (``interlock-rtl``, ``interlock-gate``), whose records match the
       model. The reason run (``interlock-reason``), in which revision 1's
       RTL and revision 2's netlist show a differing record for THRESHOLD and
       for LOOP, stays with the ECO scripts at commit 5393ed5.
   * - 50
     - The bench may not reach inside the design, an assertion in the top RTL
       is gone from the routed netlist that sign-off simulates, a patched lane
       would fail ``levels`` (the lane's run must be on the same RTL), and the
       bench already holds the twelve runs that sign-off allows. Revision 2
       stands exactly at the mutant bar (26 of 30), so any surviving mutant in
       the new logic fails ``mutants``.
     - serious
     - Assertions in the top RTL on each lane's configuration pins
       against its idle flag. The own gate-level test watches the same pins
       on the routed netlist. The directed test is folded into existing runs.
       A ``[[fault]]`` that removes the idle term must fail the bench.
       Sign-off's netlist runs carry no assertion, and the documents say so.
     - ``lane_config_held`` and ``config_write_after_starts`` in every RTL
       run. ``make -f tools/interlock.mk interlock-gate`` on the routed
       netlists of both levels at both clocks, seen to fail on revision 2's
       netlist at commit 5393ed5. The ``[[fault]]``
       ``tests/faults/interlock_without_idle.patch`` and sign-off's mutants
       in ``bdm_top`` and ``bdm_top_150``.
   * - 51
     - The revision 2 script clears fill on every layer up to TopMetal1 over a
       window 5 um round each touched net and refills Metal1 to TopMetal1. With
       lane 3's idle flag (x about 2,634 um) joined to logic in the west (x 637
       to 1,030 um), one window covers about 40% of the south region on six
       layers, so every metal mask would change against revision 2 while the
       record listed only the wire layers.
     - serious
     - New wires on a declared set of layers (Metal1 to Metal5 and their
       vias), fill cleared and refilled on those layers alone along the route
       guides. An own per-layer comparison of revision 2's and revision 3's
       GDS, and of the base's and revision 2's, lists the changed masks and
       fails on a layer outside the declared set.
     - ``make own-masks-rev3`` and ``own-masks-rev2``, and
       ``own-masks-fail``, which must fail on a GDS with one fill tile moved
       on an undeclared layer. The comparison confirmed the finding for
       revision 2: its masks differ from the base's in the fill of Metal5 and
       TopMetal1 as well, so revision 2's declared set names them. The ECO
       script's check of wiring outside the declared layers. These run with
       the ECO scripts at commit 5393ed5, and the changed masks are listed in
       the Release 1.5 run record.
   * - 52
     - The revision script read each bit's value from the wrapper's tie cell.
       On revision 2's database that cell still reads revision 1, and the
       script stops on bit 1's empty load list.
     - minor
     - The script takes each bit's value from the driver of its loads, which
       the base's loads name.
     - The ECO script's own checks (it stops on a bit whose loads lie on more
       than one net or that no tie cell of the wrapper can set).
       ``make eco3-gate``, which reads ``ID`` 0x42444D03 and ``IDCODE``
       0x3BD01001 on the routed netlist and fails on revision 2's. Both
       with the ECO scripts at commit 5393ed5.
   * - 53
     - The revision 2 script checked only the nets that it touched, while the
       router's repair passes can rip up and reroute a neighbour, and the
       clock-path transition holds 2 ps under its limit on the fill timing.
     - minor
     - Every net near the change is held as special wiring during the
       routing. The script fails on any rerouted net outside its list and on
       any clock net.
     - The ECO script's own checks, which fail on any other net or clock net
       rerouted, on wiring outside the declared layers and on any cell added,
       removed, resized or moved, and ``[frozen]`` in ``bdm_top_rev3``,
       with the ECO scripts at commit 5393ed5.
   * - 54
     - A test that lands writes at every clk offset after RUN's fall asks for
       offsets below the bridge's shortest latency, which cannot be reached.
     - minor
     - The test states its reachable range, from the bridge's shortest latency
       until the last lane is idle and a few cycles after.
     - The directed interlock phases of ``apb_map``, which print the offsets
       tried.
   * - 55
     - The released MBIST start rule has the same gap: a TAP start answered 1
       to 5 cycles after RUN's fall is accepted and launches 17 cycles later
       into a lane whose window opened meanwhile, against the rule that a
       lane gets ``bist_start`` only while idle.
     - minor
     - Not closed in revision 3. The answer is given at the handshake, 17
       cycles before the launch, so a refusal at the launch needs a new answer
       path in the TAP handshake, a base-layer change. Revision 4 closes it
       (Interface chapter, Revisions).
     - Testbench run ``mbist_window``, which sweeps the start's answer
       against a window start in RUN's last cycles and requires a refusal or
       a correct record; ``make -f tools/interlock.mk interlock-inflight`` at
       commit 5393ed5 produces the case on the revision 3 RTL.

The review also recomputed the following and found them sound: the histogram
read-modify-write at one point every two cycles, the depth of the burst
buffer, the planned 27-cycle acquisition split (the unit as built takes 22 or
23 cycles), the SRAM read margin of about 1.0 ns,
the statistics drain of four records against the shortest burst spacing, the
pin counts of each edge, and the hold-buffer share of about 2% in a lane and 4%
at the top. The review of the release 1.3 plan also recomputed and found sound
the SRAM read path at 6.666 ns, the time left inside the block after each port
budget and the uncertainty (2.86 to 3.56 ns), insertion and skew, which do not
depend on the period, the static drop scaled with the clock and the 2% area
allowance. The review of the release 1.4 plan recomputed and found sound the
TopMetal2 density with fill kept 5 um off the straps (about 49%), that TM2.bR
cannot apply to fill shapes of at most 10 um, that metal fill reworked by the
revision ECO does not touch the frozen comparison of instances, and the
current at the supply taps (about 36 mA per tap against 72 mA for a 4.5 um
TopMetal2 strap). The review of the release 1.5 plan recomputed and found sound
``ID`` 0x42444D03 and ``IDCODE`` 0x3BD01001 (the base's tie-high for bit 0
and its net remain, without loads, in revision 2), that the idle and ready
flags rise on the same edge after a reset or the clear after MBIST, so the
first access after a reset is answered as before, that every configuration
write in the twelve bench runs comes after all records or after a reset's
clear, so none changes its answer, that RUN alone protects the plan, that the
longest new path at 150 MHz (lane 3's idle flag, about 2 mm with spare
inverters as repeaters) needs about 4.0 ns against about 6.0 ns, that no new
clock crossing, spare flop or scan change is needed and equivalence stays
register to register, and that two top runs at a time keep ``make signoff``
near its measured peak of 26 GB.
