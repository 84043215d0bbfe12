# mutare-swe

mutare-swe is `swe_mapper`, the shear-wave speed mapper of a point-of-care ultrasound back end,
in IHP SG13G2 at 133.33 MHz. It takes displacement traces from the displacement estimator,
keeps eight depth rows of them in sixteen SRAMs, correlates each pixel's trace against its
eight lateral neighbours in four hardened correlator partitions (`swe_correlator`, instances
`u_corr0` to `u_corr3`), fits delay against distance, and sends one speed, confidence and
position word per pixel to the scan converter.

![Routed top level: partitions P0 and P1 west, P2 and P3 east, the bank array of sixteen SRAMs in the middle, Metal2 to Metal5](doc/images/swe_mapper_routed.png)

The picture is the routed top of release 1.7 from run swe_mapper-signoff-12
(`make top-picture`), drawn from the top's final GDS with the partitions' own routing.

## Targets and results

The release 1.7 column comes from run swe_mapper-signoff-12, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of commit 2d70454. Its 22 steps ran in 148
minutes and 21 of them passed: the port properties' fault run failed, because its fault for
`ack_needs_core` had become legal under the locked bench's new rule; commit ea5c249 mends the
fault, and on the same build the check then passed (record swe_mapper-signoff-12). The release
1.6 column comes from run swe_mapper-signoff-11 (commit 475b9d6). A figure taken from another
run or record names it. The run records are in `runs/`.

| Target | Specification or goal | Release 1.7 (run swe_mapper-signoff-12) | Release 1.6 (run swe_mapper-signoff-11) | How measured |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.5 ns, slack >= 0 at sign-off | partition +0.729 ns, top +0.209 ns (the last repair stage found nothing to change) | partition +0.729 ns, top +0.111 ns (after four passes of the last repair stage) | sign-off of each level |
| Hold, fast corner | >= 0 at sign-off | partition +0.078 ns, top +0.095 ns | partition +0.078 ns, top +0.069 ns | as above |
| Flat timing across both levels, all four placements | no partition port that passes alone fails flat | 0 such ports in either mode; flat setup +0.211 ns in functional mode and +0.747 ns in scan shift, hold +0.095 ns; `core_rst_n` through the partitions' test-mode bypass +2.372 ns at worst (`u_corr3`) | functional mode: 0 such ports, flat setup +0.111 ns, hold +0.069 ns; shift mode, slow corner: `u_corr2/rst_n` and `u_corr3/rst_n` pass alone and fail flat, -1.142 ns on the recovery of `core_rst_n` through the test-mode bypass (missed) | `flat-timing` |
| Partition port budgets, all four placements, both modes and corners | the top keeps inside its share at every budgeted port (partition floorplan document, Timing budgets), with at least 0.453 ns to spare at the least | 150 ports within budget, 0.769 ns to spare at the least (`u_corr1/res_valid`) | 150 ports within budget, 0.619 ns to spare at the least (`u_corr2/scan_out[0]`) | `flat-timing`, `check-budgets` |
| Latest register of either level, sign-off's extraction, slow corner | <= 2.8 ns (floorplan document, Clock tree) | 2.614 ns | 2.681 ns | `check-skew`, `clock-insertion` |
| Spread of the top's registers, same | <= 200 ps | 0.146 ns | 0.132 ns | `check-skew` |
| Skew across a partition's boundary, and top against partition | 0.30 ns and 0.50 ns | 0.162 ns at the ports and 0.213 ns overall at worst | 0.175 ns at the ports and 0.186 ns overall at worst | `check-skew` |
| SRAM against the registers that feed or read it | 0.50 ns | 0.147 ns at worst | 0.111 ns at worst | `check-skew` |
| The flow's final timing against the sign-off's, same database | slack within 50 ps, clock arrivals within 20 ps | no difference at the 0.1 ps printed, at both levels, both modes, slow and fast corners | no difference at the 0.1 ps printed, at both levels, both modes, slow and fast corners | `correlation` (method in records swe_correlator-correlation-1 and swe_mapper-correlation-1) |
| Placement estimate against the extraction, 100 worst setup paths, slow corner | given in the correlation records | partition mean -0.019 ns, top mean -0.552 ns | partition mean -0.019 ns, top mean -0.428 ns | as above |
| Throughput, scaled to 8 lag lanes | <= 300 cycles per pixel | 201.9 (403.8 at 4 lanes) | 201.9 (403.8 at 4 lanes) | bench `+test=workload` |
| Lag lanes | 4 to 8, nearest the 17,000-cell estimate | 4 | 4 | `LAG_LANES` |
| Partition cells | estimate 17,000, limit 34,000 | 18,148 after synthesis, 21,491 as placed with 360 spare and tie cells | the same | sign-off size check |
| Top cells | estimate 14,000, limit 28,000 | 20,726 after synthesis, 34,349 as placed with 780 spare and tie cells | 20,726 after synthesis, 35,233 as placed | sign-off size check |
| Partition cell area | goal <= 435,000 um² | 441,877 um² (goal missed) | 441,877 um² | sign-off goals |
| Top cell area, partitions and SRAMs left out | goal <= 491,000 um² | 537,766 um² (goal missed) | 543,084 um² | sign-off goals |
| Spare cells | about 1 to 2% of each level's cells, a group in each of release 1.3's windows | partition 264 spares and 96 tie cells in 24 groups, top 572 spares and 208 tie cells in 52 groups, none used | partition 264 spares and 96 tie cells in 24 groups, top 572 spares and 208 tie cells in 52 groups, none used | `spare-table` |
| Clock gates | in front of register groups that hold their value on most cycles, enables from registers of the own level (specification, Clocks, resets and scan) | 36 in each partition, 68 at the top | 36 and 68 | `sg13g2_slgcp_1` cells in each level's final DEF |
| Outline | partition <= 745,000 um², top <= 6,721,000 um² (goals from RTL freeze) | 744,775 um² and 6,720,692 um² | the same | sign-off goals |
| Starting utilization | partition 58%, top free area 52%, within 3 points | 58.8%, 50.6% | 58.8%, 50.6% | `check-floorplan` |
| Plain channels between partitions | <= 25 um | 20.2 um | 20.2 um | `check-floorplan` |
| Global route overflow | none | 0 at both levels | 0 at both levels | flow logs |
| Antennas across the partitions' edges | the kit's ratio, up to 220 against 200 | no marker in the merged GDS | no marker in the merged GDS | `check-antenna` |
| Read request to lanes, no contention | <= 6 cycles | 6 in every partition | 6 in every partition | `read-latency` |
| Control outputs after reset | never unknown | 33 known (3 top outputs, 28 partition pins, 2 register bits) | 33 known | `four-state` |
| Scan | every chain flushes at both levels | 11 chains: eight partition chains of 2,224 and 2,225 flops, top chains of 1,944 and 1,943 and the `ctrl_clk` chain of 74, all flushed | the same, all flushed after commit dd1ea50 | `scan-flush` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | no line over 5 um wide | `check-tm2` |
| Clock-path slew | measured where the SDC limits it | no limit in the SDC (not applicable) | not applicable | `check-clock-slew` |
| Static IR drop | 1.5% per level, top at most 0.13% | top 0.226% on VDD (0.178% on VSS), partition 0.070% on VSS | top 0.221% on VDD (0.213% on VSS), partition 0.070% on VSS | sign-off ir check |
| Power in the workload | goal: top <= 110.0 mW | top 101.098 mW (goal met), each partition 19.974 mW | top 100.778 mW, each partition 19.974 mW | sign-off power check |
| Hold buffers at the top | <= 639, or each traced to its cause | 1,638: 297 at the tree, 204 at global route, 1 at placement, and 1,136 from the repair on the routed database, 1,135 of them for 39 endpoints, scan data inputs among them, whose worst hold slack was +0.024 ns against its margin of 0.08 ns (not traced buffer by buffer) | 1,947 | `hold*` cells in the top's final DEF, counted as in record swe_mapper-breakdown-1 |
| Bench, all runs | BENCH PASS, under 40 s together | 12 of 12 entries at both levels, in 216 s at the top and 169 s in the partition's sign-off | 11 of 12 at both levels, in 168 s and 170 s; `resets_min` failed on the locked bench's earlier rule | sign-off bench check |
| Halt cases | every case of review rows 28 to 31 and 37 passes, and a dispatcher that halts one cycle late fails (Design review) | 4 of 4 cases pass, and the late dispatcher fails `complete_map` | 4 of 4 cases pass, and the late dispatcher fails `complete_map` | `halt-cases`, `halt-cases-fault` |
| Control port around the resets | the interface document's Resets at every phase, and release 1.5's RTL and a control reset under its minimum fail (Design review, rows 50 to 57) | every sweep at 3.6 to 20 ns passes with no error; release 1.5's RTL fails with 471 missed acknowledges, the short reset with 20 early acknowledges and 10 wrong words | 12 sweeps at 3.6 to 20 ns pass with no error; release 1.5's RTL fails with 471 missed acknowledges, the short reset with 20 early acknowledges and 10 wrong words | `core-reset-ack`, `core-reset-ack-fault` |
| Bound checks of the clock gates and the design's intent | no assertion fails on the RTL, and each fault fails on its own assertion | clock gates 2 entries pass and 3 faults fail, design 4 entries pass and 8 faults fail, each on its own assertion | clock gates 2 entries pass and 3 faults fail, design 4 entries pass and 8 faults fail, each on its own assertion | `clock-gate-checks`, `design-checks` and their fault runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (partition 514 lines and 295 branches, top 1,305 and 660) | the sign-off's check could not judge; a stand-in on the other eleven entries | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 and 15 of 20, top 28 of 30 and 13 of 20 (control bar missed by one); with the port cycle regression the top catches 29 of 30 and 16 of 20 (record swe_mapper-mutants-2, commit fac2d03 with the regression), and 15 of 20 derived for a run where the sign-off does not set mutant 93 aside | the sign-off's check could not judge; a stand-in gave the same figures | sign-off mutants check |
| Gate simulation | every bench entry on each level's netlists | 24 of 24 items at both levels | 22 of 24 (`resets_min` failed) | sign-off gatesim check |
| DRC and LVS | clean | clean at both levels (layer density not checked) | clean at both levels | sign-off drc and lvs checks |
| Hand-off views | Liberty against the routed top within the stated tolerance | every port of the slow, typical and fast views within 7.9 ps of the routed top (tolerance 11.5 to 13.5 ps) | within 7.9 ps (tolerance 11.5 to 16.3 ps) | `check-views` |

The goals on power and cell area are release 1.5's, in the sign-off configurations. The top's
IR drop of at most 0.13% and the hold buffers are the project's targets that stand in
`signoff/pending`. The goal tables of release 1.2's and release 1.4's ECOs belong to those
releases and are kept in the README of commit 0ce0948.

## Status: release 1.7

Release 1.7 lays the top out again with a held line of buffers that carries `core_rst_n` to the
four partitions (floorplan document, Core reset line), so the flat timing of scan shift passes.
The RTL, the function and the partition's layout are release 1.6's (`ID` reads 0x5357_0304
with 4 lag lanes). The locked bench now follows the interface document's Resets, and the
sign-off's own bench, coverage, mutant and gate simulation checks judge every entry at both
levels.

Run swe_mapper-signoff-12 gave SIGNOFF OPEN at `swe_correlator` (27 checks passed, its cell
area goal open) and at `swe_mapper` (27 passed; the control mutants, the cell area goal and the
levels check, which reads the partition's verdict, open). Everything that fails was on the
pending list, and release 1.7 is therefore not signed off (record swe_mapper-signoff-12). The
control mutants missed their bar by one there. With the port cycle regression they meet it
(record swe_mapper-mutants-2), and their pending row is gone.

What release 1.7 changes:

- The top's layout. The first placement puts seven `sg13g2_buf_8` on fixed sites from the
  port along the centre to the four `rst_n` pins and holds them, with a diode at the first
  buffer against the port's 1.5 mm wire. The top's reset synchronizer and the test-mode bypass
  of its own reset tree join the line at its middle buffer. In scan shift `core_rst_n` now
  reaches every partition flip-flop with 2.372 ns to spare at the slow corner (the layouts
  that led there are in record swe_mapper-reset-1). The top's setup slack is +0.209 ns with no change from the last repair
  stage, and its cell area fell to 537,766 um².
- The benches. The locked control master, port properties and top bench allow `reg_ack` to
  rise in a core reset only at the first two `ctrl_clk` edges after its fall, as the interface
  document does, and `resets_min` passes at both levels. The stand-in configurations are gone.
  The halt cases' bench gives `ctrl_master` the core reset itself with `ack_needs_core` on, and
  the port properties' fault run acknowledges at the third edge.
- The port cycle regression, an extra bench of the top's sign-off configuration: a monitor
  bound into the bench holds the cycle of every transfer at the pixel ports of `corner_cases`
  and `ready_random` to a recording of this RTL, and catches three mutants that change only
  cycles. It was added after run swe_mapper-signoff-12 (record swe_mapper-mutants-2).

The power goal is met, with 101.098 mW at the top. Both cell area goals are missed, 441,877 um²
against 435,000 um² in the partition and 537,766 um² against 491,000 um² at the top. The top's
draw of control mutants catches 16 or 15 of 20 against 14 with the port cycle regression
(record swe_mapper-mutants-2). The top's IR drop (0.226% against 0.13%)
and its hold buffers (1,638 against 639) are missed. The next section lists each open item.

## Releases

Each release is rebuilt with `git checkout <commit> && make signoff NUM_CORES=8` from a clean
checkout with `build/` linked to an empty folder. For releases 1.2 to 1.4 that command also
builds their ECOs and ECO'd tops. Release 1.5 is commit 1647086, release 1.6 commit 475b9d6
and release 1.7 commit 2d70454, each with its records and documents in the commits that follow. Every record stays in
`runs/`.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.7 | 2d70454 (records and documents in the commits that follow) | swe_mapper-signoff-12 | New top layout with a held core reset line, the locked bench's Resets rule |
| 1.6 | 475b9d6 (records and documents in the commits that follow) | swe_mapper-signoff-11 | Control crossing mended around the resets, new top layout |
| 1.5 | 1647086 (records and documents in the commits that follow) | swe_mapper-signoff-10 | New base layout of release 1.4's function, with clock gates |
| 1.4 | 0f9c36f (records at 0ce0948) | swe_mapper-signoff-9 | `halt_on_error`, changed in the metal layers alone from the spare cells of release 1.3's ECO'd top |
| 1.3 | 4bb755e (documents at d6b2db4) | swe_mapper-signoff-8 | New base layout of release 1.2's function, with release 1.2's ECO applied again |
| 1.2 | 0e8d0ad | swe_mapper-signoff-5 | `CONF_MIN`, an ECO on release 1.1's routed top |
| 1.1 | 6232aaf | swe_mapper-signoff-4 | A job is issued only into an empty job register |
| 1.0 | 220660b | swe_mapper-signoff-3 | First release |

## Planned size

The plan estimated 17,000 cells for the partition and 14,000 for the top level, about 82,000
for the block. Synthesis in run swe_mapper-signoff-12 gives 18,148 cells for the partition
(4,449 of them registers) and 20,726 for the top level (3,961 registers), so the block is planned
at about 93,300 cells. The routed layouts hold 21,491 cells in each partition, 360 of them spare
and tie cells, and 34,349 at the top, 780 of them spare and tie cells. The partition's excess lies in its registers (4,449 against the plan's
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

Release 1.6 changes the control crossing around the resets (commits eaa9dae and 96fdca7),
after a review of the change from the documents and the patch (rows 50 to 57).
`changes/core_reset_crossing.patch` holds it against release 1.5's RTL. Release 1.7 changes
no RTL.

The outlines follow from the area sums in the floorplan documents:

| Level | Outline (um) | Derivation |
|---|---|---|
| `swe_correlator` | 703.68 x 1058.40 | 423,063 um² of synthesized cells with their scan flops and scan-enable tree, at 58%, gives a core of 729,419 um²; the core is as high as the bank array allows (278 rows, 1050.84 um), so 694.08 um wide, and the die adds the margins for the pins and the grid's ends (partition floorplan document, Outline) |
| `swe_mapper` | 5644.32 x 1190.70 | the sum of the columns west to east: two partitions each side, the plain channels, the port columns, three SRAM columns and their gaps; the height is the bank array's six SRAM rows, the gaps between the rows that stand back to back and three channels sized by their wires (floorplan document, Outline) |

## Closed and open

Closed: the specification and interface documents, the reference model, the whole RTL with
`LAG_LANES` = 4 (frozen, see above) with the changes of releases 1.2 and 1.4, the reviewed
clock gates and the reviewed change of the control crossing around the resets, the testbench
with full coverage in the lock and its patched copy, every bench entry passing at both levels
on the RTL and on the netlists, the halt cases bench, the core reset bench, the port cycle
regression with its recording, the bound checks of
the gates and of the design's intent, the check of the released RTL, the interface's port
properties, the ring protocol models (`make model`), the constraints of both levels and modes,
the crossings of both levels with the reset entry narrowed to the first stage of the done
synchronizer, scan at both levels, the designed clock trunk of the top and the clock targets on
the sign-off's extraction, the top's held core reset line and the flat timing of both modes,
the flow timed at the sign-off's corners with its correlation records, the trunk's rule of
double spacing at the default width (record swe_mapper-ndr-1), spare cells at both levels in
fixed windows with their table, antenna diodes at the partitions' pins and the stricter antenna
check, fill and GDS of both levels with the top's GDS assembled from the partitions' and the
SRAMs', the hand-off views of both levels with the check of the top's, the top's repair stages
with the passes of the last one, the partition's port budgets with the budget views and the
budget check, the integration notes, and every other check of the project's own with its fault
run. Release 1.2's `CONF_MIN` and release 1.4's `halt_on_error` were each signed off as an ECO
within all its goals (README of commit 0ce0948).

Locked limits: none is known to misstate the requirements. The locked bench follows the
interface document's Resets (Design review, row 57).

Open items stand in `signoff/pending` with their figures, and the review table (Design
review, Findings) gives the state of each review finding:

- The top's control mutants pass with the port cycle regression (verification plan, Port
  cycle regression), an extra bench that holds the cycle of every transfer at the pixel ports
  in two runs to a recording from this RTL: 16 of 20 where the sign-off sets the divider's
  check cycle (mutant 93) aside (three runs) and, derived from the verdicts, 15 where its
  analysis does not finish, which happened in two of the six runs of record
  swe_mapper-mutants-1 and in run swe_mapper-signoff-12. Weakness:
  the regression follows the RTL's cycles and not any document, so a change of the RTL that
  moves a transfer must make its recording again; and a release run, which counts the
  design's own bench alone, would give 14 or 13 of 20, the latter one under the bar. Both
  configurations give the command three times its time-outs (`patience = 3`). The four
  survivors left change no output; the draw was not changed (verification plan, Mutants). The
  partition's draw (26 of 30, 15 of 20) passes, its 26 of 30 also resting on one survivor set
  aside, and does not run the regression.
- The partition's cell area is 441,877 um² against its goal of 435,000 um², as in release 1.5.
  Three attempts were made (record swe_correlator-area-1), and the scan flip-flops take 64% of
  the area.
- The top's cell area is 537,766 um² against its goal of 491,000 um². Three attempts were made
  in release 1.5 (record swe_mapper-area-1). The placement's repair buffers are the largest part,
  and in this release the repair on the routed database added 1,135 hold buffers.
- The top has 1,638 hold buffers against 639 (release 1.6: 1,947). The tree's repair placed
  297 and the repair at global route 204. The repair on the routed database placed 1,135 for
  39 endpoints, scan data inputs among them, whose worst hold slack was already +0.024 ns, to
  reach its margin of 0.08 ns. No layout with another margin was run.
- The top's static IR drop is 0.226% on VDD and 0.178% on VSS against 0.13%, with the worst
  point again beside the clock trunk's hub (release 1.6: 0.221%). No attempt was made in this
  release.
- The twelve bench entries take 216 s together at the top and 169 s in the partition's
  sign-off, against 40 s. Two runs must each send a whole map at 4 lag lanes, so those two need
  about 58 s without any bench work (verification plan, Results).
- Review rows 51 to 53 are fixed by design, but their races need unequal delays on a reset net,
  which no simulation of the RTL in the tree shows (one was shown with a delay model during the
  review, not kept). Metastability is not simulated, so an acknowledge at the second `ctrl_clk`
  edge after the assertion, which the interface document allows, is never seen, and no MTBF
  figure was worked out for the single `ctrl_clk` stage behind the cleared first stage.
- Three review rows stay open from earlier releases. Row 31: a read of `ERRORS` performed at
  `n+2` or `n+3`, and the second bit at `n+3`, are not run. Row 43: no equivalence of the old and
  new RTL from reset was run for two wider gates. Row 45: gates wider than their load lose power
  that no functional test sees, so a mutant that widens one survives.
- The partition's registers (4,446 in release 1.4's synthesis) exceed the plan's 2,850, so the
  strip is 5644 x 1191 um (4.74 to 1), and the outer partitions' pins lie about 0.75 mm from
  their port columns. The read requests and results take 5.0 ns of the period outside the
  partition, not the plan's 4.0 ns (partition floorplan document, Timing budgets).
- The top's estimates before routing stay 0.3 to 0.7 ns apart from the extraction on its worst
  functional paths, drive-1 cells into long wires (record swe_mapper-correlation-1). The last
  repair stage takes its paths from the sign-off's timing, whose report names only the five
  worst, so it runs up to four passes; release 1.7's top passed before the first changed
  anything.
- In one development layout of the partition in release 1.5 the sign-off's extraction wrote no
  parasitics for one spare tie net (`spare_x0y3_tielo_1_net`); the cause was not found.
- Estimates, not measurements: power at the typical corner without glitches, and the drop
  along the TopMetal2 straps (the sign-off treats them as ideal supplies).
- The top's own reset tree behind the test-mode bypass is still built by repairs that time
  only the functional mode. In scan shift it keeps its 7.5 ns bound with more than 2 ns to
  spare in run swe_mapper-signoff-12, but no stage of the flow holds it to that bound.
- Not run: layer density, a second placement seed, and `signoff run --release` on release
  1.7's build.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD
(`openroad`, for the extraction of the routed stages), `patch` for the bench copy, the sign-off
command `signoff` on the path (it is the project's sign-off, and only its SIGNOFF PASS signs a
level off), and the tools that `tools/README.rst` lists with their versions and the step that
each runs.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lock check, the model's self-check, the patched bench copy, the halt cases, the core reset bench, the port cycle regression with its fault run, lock, design, bench, mutants and coverage of the top, the four-state and read-latency checks with their fault runs and the port properties, the partition's lock, design and bench, the partition's flow through placement with its checks, equivalence, early sign-off and views, and the top through placement with early sign-off and the floorplan check of both levels |
| `make signoff` | The patched bench copy, then both levels from a clean checkout to GDS (the top through both repair stages), the whole sign-off of each level, the top's hand-off views, the floorplan, scan, four-state, read-latency, port-property, TopMetal2, antenna, clock-slew, skew, insertion, flat-timing and budget checks, the correlation, the spare table, the halt cases, the core reset bench, the port cycle regression, the clock gate and design checks and the released RTL check, each check with its fault run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make bench-sources` | Copies the locked testbench, cases and model into `build/bench/src` and applies release 1.2's and then release 1.4's bench patch, and stops if a patch does not apply |
| `make rtl-release-check`, `make rtl-release-check-fault` | Takes the control crossing patch, the clock gate patch and both RTL patches out of a copy of `rtl/` and compares it with release 1.3's sums, and its fault run |
| `make halt-cases`, `make halt-cases-fault` | The halt cases bench in the simulator, and a dispatcher that halts one cycle late, which must fail |
| `make port-cycles`, `make port-cycles-fault`, `make port-cycles-record` | The port cycle regression in the simulator, its two fault runs (copies of the RTL that only move cycles, which must fail), and a new recording into the generated `tb/port_cycles_golden.svh` |
| `make core-reset-ack`, `make core-reset-ack-fault` | The control port around both resets, swept over every phase at three `ctrl_clk` periods each, and its two fault runs (release 1.5's RTL, and a control reset under its minimum), which must fail |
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
| `tb/`, `model/`, `tests/cases/` | Testbench and port properties, the port cycle monitor with its generated recording, the halt cases bench and the bound clock gate, dispatcher and design checks, reference model and generated cases; `tb/scan/` the scan flush, `tb/fourstate/` the four-state and read-latency checks |
| `tests/faults/`, `tests/ndr_extraction/` | The project's fault runs that need a script of their own, and the small case of the wire rule |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and Tcl hooks by level (the top's reset line among them), `common/` shared hooks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `eco/` | The RTL, model and bench patches of release 1.2 (`confidence_threshold/`) and release 1.4 (`error_halt/`), whose bench patches `make bench-sources` applies to the locked bench, and release 1.3's RTL sums |
| `changes/` | Release 1.5's clock gate patch against the RTL with both releases' patches, and release 1.6's change of the control crossing against release 1.5's RTL |
| `designs/` | The partition's design description (the top's is `design.json`) |
| `runs/` | The run table, the sign-off figures and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools, with the top's first repair stage |
| `scripts/` | The project's own layout, antenna, view, skew, flat-timing, budget and scan checks, the released RTL check and the writer of its sums, the top's fix list, the generators of the integration notes' tables and of record swe_mapper-breakdown-1, and the test step runner |
