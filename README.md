# mutare-swe

mutare-swe is `swe_mapper`, the shear-wave speed mapper of a point-of-care ultrasound back end,
in IHP SG13G2 at 133.33 MHz. It takes displacement traces from the displacement estimator,
keeps eight depth rows of them in sixteen SRAMs, correlates each pixel's trace against its
eight lateral neighbours in four hardened correlator partitions (`swe_correlator`, instances
`u_corr0` to `u_corr3`), fits delay against distance, and sends one speed, confidence and
position word per pixel to the scan converter.

![Routed top level: partitions P0 and P1 west, P2 and P3 east, the bank array of sixteen SRAMs in the middle, Metal2 to Metal5](doc/images/swe_mapper_routed.png)

The picture is the routed top of release 1.5 from run swe_mapper-signoff-10
(`make top-picture`), drawn from the top's final GDS with the partitions' own routing.

## Targets and results

The release 1.5 column comes from run swe_mapper-signoff-10, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of commit 1647086. Its 21 steps ran in 91 minutes
and 19 of them passed. The two that failed are the sign-offs. The release 1.4 column comes from
run swe_mapper-signoff-9 (commit 0f9c36f), whose top figures are those of release 1.4's
ECO'd top. A figure taken from another run or record names it. The run records are in `runs/`.

| Target | Specification or goal | Release 1.5 (run swe_mapper-signoff-10) | Release 1.4 (run swe_mapper-signoff-9) | How measured |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.5 ns, slack >= 0 at sign-off | partition +0.729 ns, top +0.121 ns | partition +1.290 ns, top +0.070 ns | sign-off of each level |
| Hold, fast corner | >= 0 at sign-off | partition +0.078 ns, top +0.085 ns | partition +0.083 ns, top +0.094 ns | as above |
| Flat timing across both levels, all four placements | no partition port that passes alone fails flat | 0 such ports, flat setup +0.122 ns, hold +0.085 ns (shift mode +0.028 ns, the recovery of `core_rst_n` in `u_corr3`) | 0 such ports, flat setup +0.070 ns, hold +0.095 ns | `flat-timing` |
| Partition port budgets, all four placements, both modes and corners | the top keeps inside its share at every budgeted port (partition floorplan document, Timing budgets), with at least 0.453 ns to spare at the least | 150 ports within budget, 0.343 ns to spare at the least (`u_corr2/scan_out[1]`) | 150 ports within budget, 0.278 ns to spare at the least | `flat-timing`, `check-budgets` |
| Latest register of either level, sign-off's extraction, slow corner | <= 2.8 ns (floorplan document, Clock tree) | 2.634 ns | 2.557 ns | `check-skew`, `clock-insertion` |
| Spread of the top's registers, same | <= 200 ps | 0.147 ns | 0.136 ns | `check-skew` |
| Skew across a partition's boundary, and top against partition | 0.30 ns and 0.50 ns | 0.162 ns at the ports and 0.205 ns overall at worst | 0.091 ns and 0.206 ns | `check-skew` |
| SRAM against the registers that feed or read it | 0.50 ns | 0.153 ns at worst | 0.146 ns | `check-skew` |
| The flow's final timing against the sign-off's, same database | slack within 50 ps, clock arrivals within 20 ps | no difference at the 0.1 ps printed, at both levels, both modes, slow and fast corners | within 1 ps at both levels, both modes, slow and fast corners | `correlation` (method in records swe_correlator-correlation-1 and swe_mapper-correlation-1) |
| Placement estimate against the extraction, 100 worst setup paths, slow corner | given in the correlation records | partition mean -0.019 ns, top mean -0.438 ns | partition mean -0.004 ns, top mean -0.715 ns | as above |
| Throughput, scaled to 8 lag lanes | <= 300 cycles per pixel | 201.9 (403.8 at 4 lanes) | 201.9 (403.8 at 4 lanes) | bench `+test=workload` |
| Lag lanes | 4 to 8, nearest the 17,000-cell estimate | 4 | 4 (18,878 cells, 22,103 at 8, record swe_correlator-place-1) | `LAG_LANES` |
| Partition cells | estimate 17,000, limit 34,000 | 18,148 after synthesis, 21,491 as placed with 360 spare and tie cells | 18,960 after synthesis, 23,331 as placed with 360 spare and tie cells | sign-off size check |
| Top cells | estimate 14,000, limit 28,000 | 21,016 after synthesis, 34,765 as placed with 780 spare and tie cells | 21,118 after synthesis of the patched RTL, 36,413 as placed with 780 spare and tie cells | sign-off size check |
| Partition cell area | goal <= 435,000 um² | 441,877 um² (goal missed) | 457,791 um² | sign-off goals |
| Top cell area, partitions and SRAMs left out | goal <= 491,000 um² | 539,886 um² (goal missed) | 545,886 um² | sign-off goals |
| Spare cells | about 1 to 2% of each level's cells, a group in each of release 1.3's windows | partition 264 spares and 96 tie cells in 24 groups, top 572 spares and 208 tie cells in 52 groups, none used | partition 264 spares and 96 tie cells in 24 groups, top 572 spares and 208 tie cells in 52 groups, 18 of the top's used | `spare-table` |
| Clock gates | in front of register groups that hold their value on most cycles, enables from registers of the own level (specification, Clocks, resets and scan) | 36 in each partition, 68 at the top | 25 in each partition, 17 at the top (record swe_mapper-breakdown-1) | `sg13g2_slgcp_1` cells in each level's final DEF (record swe_mapper-power-1) |
| Outline | partition <= 745,000 um², top <= 6,721,000 um² (goals from RTL freeze) | 744,775 um² and 6,720,692 um² | 744,775 um² and 6,720,690 um² | sign-off goals |
| Starting utilization | partition 58%, top free area 52%, within 3 points | 58.8%, 50.6% | 59.7%, 53.2% | `check-floorplan` |
| Plain channels between partitions | <= 25 um | 20.2 um | 20.2 um | `check-floorplan` |
| Global route overflow | none | 0 at both levels | 0 at both levels | flow logs |
| Antennas across the partitions' edges | the kit's ratio, up to 220 against 200 | no marker in the merged GDS | no marker in the merged GDS | `check-antenna` |
| Read request to lanes, no contention | <= 6 cycles | 6 in every partition | 6 in every partition | `read-latency` |
| Control outputs after reset | never unknown | 33 known for 400 cycles (3 top outputs, 28 partition pins, 2 register bits) | 31 known for 400 cycles, and `halt_on_error` and `run` with them | `four-state` |
| Scan | every chain flushes at both levels | 11 chains: eight partition chains of 2,224 and 2,225 flops, two top chains of 1,943 and the `ctrl_clk` chain of 72, all flushed | 13 chains of 72 to 2,223 flops, chain 9 with 1,939 including the spare flop that holds `halt_on_error` | `scan-flush` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | no line over 5 um wide | `check-tm2` |
| Clock-path slew | measured where the SDC limits it | no limit in the SDC (not applicable) | no limit in the SDC (not applicable) | `check-clock-slew` |
| Static IR drop | 1.5% per level, top at most 0.13% | top 0.177% on VSS (0.149% on VDD), partition 0.070% (from the re-run of the partition's sign-off on the same build) | top 0.260%, partition 0.070% | sign-off ir check |
| Power in the workload | goal: top <= 110.0 mW | top 100.607 mW (goal met), each partition 19.975 mW | top 122.437 mW, each partition 23.553 mW | sign-off power check |
| Hold buffers at the top | <= 639, or each traced to its cause | 1,270, their endpoints classed by clock: 841 behind the 68 clock gates, 310 on free clocks and 10 ports (not traced buffer by buffer) | 703 | `hold*` cells in the top's final DEF, counted as in record swe_mapper-breakdown-1 |
| Bench, all runs | BENCH PASS, under 40 s together | 12 of 12 entries in 104 s at the top, 12 of 12 in 121 s in the partition's sign-off | 12 of 12 in 112 s at the top (`registers` and `error_halt` in one entry), 11 of 11 in 78 s in the partition's sign-off | sign-off bench check |
| Halt cases | every case of review rows 28 to 31 and 37 passes, and a dispatcher that halts one cycle late fails (Design review) | 4 of 4 cases pass, and the late dispatcher fails `complete_map` | not run | `halt-cases`, `halt-cases-fault` |
| Bound checks of the clock gates and the design's intent | no assertion fails on the RTL, and each fault fails on its own assertion | clock gates 2 entries pass and 3 faults fail, design 4 entries pass and 8 faults fail, each on its own assertion | not run | `clock-gate-checks`, `design-checks` and their fault runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (the partition's from the same re-run) | 100% and 100% at both levels | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 14 of 20, partition 26 of 30 and 15 of 20 | top 29 of 30 and 15 of 20, partition 27 of 30 and 15 of 20 | sign-off mutants check |
| DRC and LVS | clean | clean at both levels (layer density not checked) | clean at both levels | sign-off drc and lvs checks |
| Hand-off views | Liberty against the routed top within the stated tolerance | every port of the slow, typical and fast views within 7.9 ps of the routed top (tolerance 11.6 to 14.0 ps) | every port of the slow, typical and fast views within 9.2 ps of the routed top (tolerance 11.6 to 16.4 ps) | `check-views` |

The goals on power and cell area are release 1.5's, in the sign-off configurations. The least
budget margin, the top's IR drop of at most 0.13% and the hold buffers are the project's
targets for this release and stand in `signoff/pending`. The goal tables of release 1.2's and
release 1.4's ECOs belong to those releases and are kept in the README of commit 0ce0948.

## Status: release 1.5

Release 1.5 is a new base layout of release 1.4's function. The block behaves as release 1.4
at every port and register (`ID` reads 0x5357_0304 with 4 lag lanes), and both levels are
built from RTL alone, without an ECO. Run swe_mapper-signoff-10 gave SIGNOFF FAIL at
`swe_correlator` and at `swe_mapper`. Each level fails on its cell area goal alone, and the top
also on its levels check, which reads the partition's verdict. Every check of the project's own
passed with its fault run. On the same build with `signoff/pending`, the partition's sign-off
ends SIGNOFF OPEN with its cell area goal open, and `signoff run --release` fails at both
levels on the listed items alone: the partition on its cell area goal (28 passed), the top on
its cell area goal and its levels check (29 passed). Release 1.5 is therefore not signed off
(record swe_mapper-signoff-10).

What release 1.5 changes:

- The RTL. `rtl/` and `model/` hold release 1.2's and release 1.4's patches, in that order.
  `make rtl-release-check` takes the clock gates (`changes/clock_gates.patch`) and both patches
  out of a copy and finds release 1.3's RTL, file for file against committed sums.
- The clock gates. The RTL gates the clocks of register groups that hold their value on most
  cycles (specification, Clocks, resets and scan). Registers take 65% of the partition's
  workload power and 54% of the top's own (record swe_mapper-breakdown-1). The gates were
  reviewed from the specification and the interface document (Design review, rows 39 to 48), and
  row 49 came from the sign-off's mutant check. Their effect on power is given in record
  swe_mapper-power-1.
- The bench. Both sign-offs run release 1.4's locked bench with both bench patches applied to a
  copy (`make bench-sources`). The halt cases bench covers review rows 28 to 31 and 37, and a
  dispatcher that halts one cycle late now fails it. Bound checks of the gates' enables and of
  the design's intent run in the simulator as the project's own, because the sign-off's bench
  can't bind into the design.
- The layout. Both levels keep release 1.3's spare groups, fixed by window (24 in the partition,
  52 at the top), and use none. The SRAMs' tied pins share a tie cell among up to eight and the
  repair leaves them shared (560 tie cells in place of 3,296, in layout E of record
  swe_mapper-area-1 and in run swe_mapper-signoff-10). The trunk nets have double spacing. The
  trunk script places the hub's drive-16 cells one to a row pair in two columns, but in run
  swe_mapper-signoff-10 the legalizer put `clk_gates_hub`, `clk_gates_W` and
  `clk_tap_C_regression` back on one row at the edge of channel B's middle keep-out, so the
  stacking did not hold at the hub. The partition repairs to a setup margin of 0.1 ns, its clock
  leaves span 150 um, and the scan-enable leaves are `buf_1`. The Top-level floorplan and
  Correlator partition floorplan documents describe each change.
- The masks, views and scan chains. Every layer changes, the views come from
  `build/swe_mapper/views/`, and the chains hold new flip-flops (integration notes, Release 1.5).

The power goal is met, with 100.607 mW at the top against 110.0 mW. Both cell area goals are
missed, 441,877 um² against 435,000 um² in the partition and 539,886 um² against 491,000 um² at
the top. Three targets of `signoff/pending` are missed too: the least budget margin (0.343 ns
against 0.453 ns), the top's IR drop (0.177% against 0.13%) and the top's hold buffers (1,270
against 639, their endpoints classed by clock, not traced buffer by buffer). The next section
lists each open item.

## Releases

Each release is rebuilt with `git checkout <commit> && make signoff NUM_CORES=8` from a clean
checkout with `build/` linked to an empty folder. For releases 1.2 to 1.4 that command also
builds their ECOs and ECO'd tops. Release 1.5 is commit 1647086, with its records and documents
in the commits that follow. Every record stays in `runs/`.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.5 | 1647086 (records and documents in the commits that follow) | swe_mapper-signoff-10 | New base layout of release 1.4's function, with clock gates |
| 1.4 | 0f9c36f (records at 0ce0948) | swe_mapper-signoff-9 | `halt_on_error`, changed in the metal layers alone from the spare cells of release 1.3's ECO'd top |
| 1.3 | 4bb755e (documents at d6b2db4) | swe_mapper-signoff-8 | New base layout of release 1.2's function, with release 1.2's ECO applied again |
| 1.2 | 0e8d0ad | swe_mapper-signoff-5 | `CONF_MIN`, an ECO on release 1.1's routed top |
| 1.1 | 6232aaf | swe_mapper-signoff-4 | A job is issued only into an empty job register |
| 1.0 | 220660b | swe_mapper-signoff-3 | First release |

## Planned size

The plan estimated 17,000 cells for the partition and 14,000 for the top level, about 82,000
for the block. Synthesis in run swe_mapper-signoff-10 gives
18,148 cells for the partition (4,449 of them registers) and 21,016 for the top level (3,958
registers), so the block is planned at about 93,600 cells. The routed layouts hold 21,491 cells
in each partition, 360 of them spare and tie cells, and 34,765 at the top, 780 of them spare
and tie cells. The partition's excess lies in its registers (4,449 against the plan's
2,850). In release 1.1's synthesis most of the top's lies in the regression (9,692 cells, 3,120
of them in its eight-beat result buffers) and in the crossbar's channel selects (3,859), and the
specification (Planned size) gives that split by unit. Neither level was padded or cut to meet
the estimate.

## RTL freeze

The RTL is frozen from commit e602748. From there the sign-off holds each level to its outline
as a goal, and CI runs the coverage check. Release 1.1 changed one rule of the dispatcher (a
job is issued only into an empty job register, commit 8e4381d), after a review of its own
(review table, rows 21 and 22). Releases 1.2 and 1.4 changed the RTL only through their ECOs'
patches, each reviewed before it was applied (rows 23 to 26 and 27 to 38), and release 1.3
changed none.

Release 1.5 takes release 1.2's and then release 1.4's RTL patch into `rtl/` (commit e8d5578).
It adds the clock gates after their review (rows 39 to 48), and keeps the result buffers'
entries and the regression's store as packed words, because the mutant check's prover can't
model an array written under eight gated clocks (row 49). The skid buffer went back to release
1.4's form, since after rows 39 and 41 no instance gated its tail. `changes/clock_gates.patch`
holds the gates against the patched RTL.

The outlines follow from the area sums in the floorplan documents:

| Level | Outline (um) | Derivation |
|---|---|---|
| `swe_correlator` | 703.68 x 1058.40 | 423,063 um² of synthesized cells with their scan flops and scan-enable tree, at 58%, gives a core of 729,419 um²; the core is as high as the bank array allows (278 rows, 1050.84 um), so 694.08 um wide, and the die adds the margins for the pins and the grid's ends (partition floorplan document, Outline) |
| `swe_mapper` | 5644.32 x 1190.70 | the sum of the columns west to east: two partitions each side, the plain channels, the port columns, three SRAM columns and their gaps; the height is the bank array's six SRAM rows, the gaps between the rows that stand back to back and three channels sized by their wires (floorplan document, Outline) |

## Closed and open

Closed: the specification and interface documents, the reference model, the whole RTL with
`LAG_LANES` = 4 (frozen, see above) with the changes of releases 1.2 and 1.4 and the reviewed
clock gates, the testbench with full coverage in the lock and its patched copy, the halt cases
bench, the bound checks of the gates and of the design's intent, the check of the released RTL,
the interface's port properties and mutants in CI, the ring protocol models (`make model`), the
constraints of both levels and modes, scan at both levels, the designed clock trunk of the top
and the clock targets on the sign-off's extraction, the flow timed at the sign-off's corners
with its correlation records, the trunk's rule of double spacing at the default width, which the
sign-off's extraction reads as drawn (record swe_mapper-ndr-1), spare cells at both levels in
fixed windows with their table, antenna diodes at the partitions' pins and the stricter antenna
check, fill and GDS of both levels with the top's GDS assembled from the partitions' and the
SRAMs', the hand-off views of both levels with the check of the top's, the top's repair stages,
the partition's port budgets with the budget views and the budget check, the integration notes,
and every check of the project's own with its fault run. Release 1.2's `CONF_MIN` and release
1.4's `halt_on_error` were each signed off as an ECO within all its goals (README of commit
0ce0948).

Open items stand in `signoff/pending` with their figures, and the review table (Design
review, Findings) gives the state of each review finding:

- The partition's cell area is 441,877 um² against its goal of 435,000 um², and its sign-off
  fails on that goal alone. Three attempts were made (record
  swe_correlator-area-1). A repair margin of 0.1 ns, clock leaves of 150 um and `buf_1`
  scan-enable leaves on release 1.4's RTL reached 447,014 um², the same on the clock-gated RTL
  441,877 um², and the best of ten further settings 440,928 um², which was not taken because
  its tree would have to be balanced at the top again. The scan flip-flops take 64% of the cell
  area, and the repair's fanout trees are already of the smallest cells.
- The top's cell area is 539,886 um² against its goal of 491,000 um², and its sign-off fails on
  that goal and on its levels check, which reads the partition's verdict. Three attempts were
  made (record swe_mapper-area-1). Sharing the flip-flops' reset ties saved no tie area, SRAM tie cells shared eight to a cell saved about
  19,800 um² after placement and were taken, and a placement that kept none of its repair failed
  setup by 0.734 ns at global route. The clock gates grow the tree and the hold repair behind
  them, and the placement's repair buffers are the largest part that remains.
- The least margin of the partition's port budgets is 0.343 ns against 0.453 ns, at
  `u_corr2/scan_out[1]` in functional mode at the slow corner (release 1.4: 0.278 ns at
  `u_corr0/rd_req_bank[2]`, record swe_mapper-budgets-3). Every one of the 150 budgeted ports
  passes in all four placements, and the scan outputs carry nothing in functional mode.
- The top's static IR drop is 0.177% on VSS and 0.149% on VDD against 0.13% (release 1.4:
  0.260% at the clock trunk's hub, record swe_mapper-ir-1). The hub stacking did not hold. The
  legalizer put `clk_gates_hub`, `clk_gates_W` and `clk_tap_C_regression` back on one row
  (y 563.22 um) at the edge of channel B's middle keep-out, and the worst point is still beside
  the hub.
- The top has 1,270 hold buffers against 639 (release 1.4: 703). With the clock gates the hold
  repair at the clock tree and at global route placed 502 buffers in layout E of record
  swe_mapper-area-1, against 330 in layout A without them, and 464 in run swe_mapper-signoff-10.
  Traced by endpoint, 841 of the buffered register and SRAM inputs lie behind the 68 clock gates,
  599 of them in the regression's result buffers and store, and 310 behind free clocks, 170 of
  them SRAM inputs. The gated branches' clocks arrive apart from the free registers that launch
  into them, and the hold repair pays for the difference.
- Two of the top's 30 mutants and six of its 20 in control logic survive, and four and five of
  the partition's. Both levels pass the mutant check. The sign-off's mutant check runs only the bench at the ports, so
  the bound checks (`make design-checks`, `make clock-gate-checks`), which fail on hand-made
  copies of such mutants, do not count in its figures (verification plan, Mutants).
- The twelve bench entries take 104 s together at the top and 121 s in the partition's
  sign-off, against 40 s. Two runs must
  each send a whole map at 4 lag lanes, and the design's own evaluation is 96% of their work,
  so those two need about 58 s without any bench work (verification plan, Results). A write of
  `CONF_MIN` in the window that the interface document leaves open is not exercised.
- Three review rows stay open. Row 31: a read of `ERRORS` performed at `n+2` or `n+3`, and the
  second bit at `n+3`, are not run. Row 43: from a state that scan can load, the gated stage
  registers and the crossbar's read-data registers hold where the old design loaded them, and no
  equivalence of the old and new RTL from reset was run. Row 45: gates wider than their load
  lose power that no functional test sees, so a mutant that widens one survives.
- The partition's registers (4,446 in release 1.4's synthesis) exceed the plan's 2,850, so the
  strip is 5644 x 1191 um (4.74 to 1), and the outer partitions' pins lie about 0.75 mm from
  their port columns. The read requests and results take 5.0 ns of the period outside the
  partition, not the plan's 4.0 ns (partition floorplan document, Timing budgets).
- The top's estimates before routing stay 0.3 to 0.7 ns apart from the extraction on its worst
  functional paths, drive-1 cells into long wires (record swe_mapper-correlation-1). The
  router's own timer reads such paths up to 0.21 ns better than the sign-off's on the same SPEF,
  so the last repair stage takes its paths from the sign-off's timing.
- The fix stage of the top changed nothing in run swe_mapper-signoff-10 (no cell upsized, no
  buffer inserted), so the setup loss that it caused in two trial layouts of release 1.3 was not
  seen again, and it stays untraced.
- In one development layout of the partition the sign-off's extraction wrote no parasitics for
  one spare tie net (`spare_x0y3_tielo_1_net`), though its nodes appear as coupling of other
  nets, and the views step stopped on it. The layout was not kept and the next placement did
  not show it; the cause was not found, and nothing guards against it before the views step.
- Estimates, not measurements: power at the typical corner without glitches, and the drop
  along the TopMetal2 straps (the sign-off treats them as ideal supplies).
- Not run: layer density and a second placement seed.

No locked limit was found to misstate the requirements.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD
(`openroad`, for the extraction of the routed stages), `patch` for the bench copy, the sign-off
command `signoff` on the path (it is the project's sign-off, and only its SIGNOFF PASS signs a
level off), and the tools that `tools/README.rst` lists with their versions and the step that
each runs.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lock check, the model's self-check, the patched bench copy, the halt cases, lock, design, bench, mutants and coverage of the top, the four-state and read-latency checks with their fault runs and the port properties, the partition's lock, design and bench, the partition's flow through placement with its checks, equivalence, early sign-off and views, and the top through placement with early sign-off and the floorplan check of both levels |
| `make signoff` | The patched bench copy, then both levels from a clean checkout to GDS (the top through both repair stages), the whole sign-off of each level, the top's hand-off views, the floorplan, scan, four-state, read-latency, port-property, TopMetal2, antenna, clock-slew, skew, insertion, flat-timing and budget checks, the correlation, the spare table, the halt cases, the clock gate and design checks and the released RTL check, each check with its fault run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make bench-sources` | Copies the locked testbench, cases and model into `build/bench/src` and applies release 1.2's and then release 1.4's bench patch, and stops if a patch does not apply |
| `make rtl-release-check`, `make rtl-release-check-fault` | Takes the clock gate patch and both RTL patches out of a copy of `rtl/` and compares it with release 1.3's sums, and its fault run |
| `make halt-cases`, `make halt-cases-fault` | The halt cases bench in the simulator, and a dispatcher that halts one cycle late, which must fail |
| `make clock-gate-checks`, `make clock-gate-checks-fault` | Two bench entries with the gates' enable checks bound to the RTL, and three gate faults, each of which must fail its own assertion |
| `make design-checks`, `make design-checks-fault` | Four bench entries with the design-intent checks bound to the RTL, and eight faults, each of which must fail its own assertion |
| `make correlation` | The flow's timing against the sign-off's on each level's routed database, and the estimates against the extraction (`correlation-fault` is its fault run) |
| `make ndr-extraction-case` | The small case of record swe_mapper-ndr-1: a wire rule and net names against the sign-off's extraction |
| `make sim TEST=edges` | One testbench run in the simulator on the bench copy of `make bench-sources`, and `make sim-all` runs the eleven runs of the locked bench |
| `make model` | The ring protocol models (needs the Debian package `rumur`) |
| `make partition-final`, `make partition-views` | The partition to GDS, and its LEF, Liberty and budget views for the top |
| `make top-fix` | The top to GDS through both repair stages, into `build/swe_mapper/final/` |
| `make top-picture` | Pictures of the routed top and of its placement, in `build/swe_mapper/` |
| `make views`, `make check-views` | The top's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/swe_mapper/views/`, and their check against the routed top |
| `make check-antenna` | The kit's antenna deck made strict over the merged top GDS (about 17 minutes); a ratio up to 220 against 200 stands and is listed, anything higher fails |
| `make check-floorplan`, `check-skew`, `clock-insertion`, `check-tm2`, `check-clock-slew`, `flat-timing`, `check-budgets`, `scan-flush`, `four-state`, `read-latency`, `check-properties` | The project's own checks (each but the last has a `-fault` run; `check-properties` breaks each property itself); `tools/README.rst` lists what each measures |
| `make pin-table`, `make budget-table`, `make spare-table`, `make synth-units` | Regenerate the pin coordinates and the budgets against flat slack of the integration notes, the table of spare cells, and the count by unit |
| `make port-margins` | The top's worst setup and hold slack by port group and the neighbours' clock window at each corner, for the integration notes |

Make `build/` a link to a folder that survives between checkouts if you want stages to be
reused; the flow redoes a stage when its inputs change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplans, correlator and dispatcher notes, verification plan, ring models, review table, spare cells, integration notes with the generated pin coordinates and port budgets |
| `rtl/` | SystemVerilog: `common/` wrappers, `corr/` the partition, `top/` the top level |
| `tb/`, `model/`, `tests/cases/` | Testbench and port properties, the halt cases bench and the bound clock gate, dispatcher and design checks, reference model and generated cases; `tb/scan/` the scan flush, `tb/fourstate/` the four-state and read-latency checks |
| `tests/faults/`, `tests/ndr_extraction/` | The project's fault runs that need a script of their own, and the small case of the wire rule |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and Tcl hooks by level, `common/` shared hooks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `eco/` | The RTL, model and bench patches of release 1.2 (`confidence_threshold/`) and release 1.4 (`error_halt/`), whose bench patches `make bench-sources` applies to the locked bench, and release 1.3's RTL sums |
| `changes/` | Release 1.5's clock gate patch against the RTL with both releases' patches |
| `designs/` | The partition's design description (the top's is `design.json`) |
| `runs/` | The run table, the sign-off figures and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools, with the top's first repair stage |
| `scripts/` | The project's own layout, antenna, view, skew, flat-timing, budget and scan checks, the released RTL check and the writer of its sums, the top's fix list, the generators of the integration notes' tables and of record swe_mapper-breakdown-1, and the test step runner |
