# mutare-swe

mutare-swe is `swe_mapper`, the shear-wave speed mapper of a point-of-care ultrasound back end,
in IHP SG13G2 at 133.33 MHz. It takes displacement traces from the displacement estimator,
keeps eight depth rows of them in sixteen SRAMs, correlates each pixel's trace against its
eight lateral neighbours in four hardened correlator partitions (`swe_correlator`, instances
`u_corr0` to `u_corr3`), fits delay against distance, and sends one speed, confidence and
position word per pixel to the scan converter.

![Routed top level: partitions P0 and P1 west, P2 and P3 east, the bank array of sixteen SRAMs in the middle, Metal2 to Metal5](doc/images/swe_mapper_routed.png)

The picture is the routed top of release 1.2 from run swe_mapper-signoff-5 (`make eco-picture`),
drawn from the merged GDS with the partitions' own routing.

## Targets and results

Every figure below comes from run swe_mapper-signoff-5, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of commit 0e8d0ad (release 1.2), unless the last
column names another run. That run rebuilt the partition and release 1.1's top, which gave
run swe_mapper-signoff-4's figures again, and then the ECO of release 1.2 on that top; the
top's figures are the ECO'd top's. The run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.5 ns, slack >= 0 at sign-off | partition +0.905 ns, top +0.050 ns | sign-off of each level |
| Hold, fast corner | >= 0 at sign-off | partition +0.083 ns, top +0.035 ns | as above |
| Flat timing across both levels, all four placements | no partition port that passes alone fails flat | 0 such ports; flat setup +0.050 ns, hold +0.035 ns | `eco-flat-timing` |
| Partition port budgets, all four placements, both modes and corners | the top keeps inside its share at every budgeted port (partition floorplan document, Timing budgets) | 150 ports within budget, 0.453 ns to spare at the least (0.454 ns in release 1.1) | `eco-flat-timing` |
| Skew between levels | 0.30 ns across a boundary, 0.50 ns otherwise (own targets) | 0.159 ns and 0.304 ns at worst | `eco-check-skew` |
| Throughput, scaled to 8 lag lanes | <= 300 cycles per pixel | 201.9 (403.8 at 4 lanes) | bench `+test=workload` |
| Lag lanes | 4 to 8, nearest the 17,000-cell estimate | 4 (18,878 cells; 22,103 at 8) | record swe_correlator-place-1 |
| Partition cells | estimate 17,000, limit 34,000 | 18,960 after synthesis, 22,422 as placed | sign-off size check |
| Top cells | estimate 14,000, limit 28,000 | 21,182 after synthesis of the patched RTL, 34,640 as placed | sign-off size check |
| Outline | partition <= 745,000 um², top <= 6,721,000 um² (goals from RTL freeze) | 744,775 um² and 6,720,690 um² | sign-off goals |
| Starting utilization | partition 58%, top free area 52% | 59.2%, 51.7% | `check-floorplan` |
| Plain channels between partitions | <= 25 um | 20.2 um | `check-floorplan` |
| Global route overflow | none | 0 at both levels | flow logs |
| Antennas across the partitions' edges | the kit's ratio, up to 220 against 200 | no marker in the merged GDS | `eco-check-antenna` |
| Read request to lanes, no contention | <= 6 cycles | 6 in every partition | `eco-read-latency` |
| Control outputs after reset | never unknown | 31 known for 400 cycles | `eco-four-state` |
| Scan | every chain flushes at both levels | 13 chains of 72 to 2,223 flops, the ECO's chain 8 with 1,946 | `eco-scan-flush` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `eco-check-tm2` |
| Clock-path slew | measured where the SDC limits it | no limit in the SDC (not applicable) | `eco-check-clock-slew` |
| Static IR drop | 1.5% per level | top 0.119%, partition 0.088% (supplies ideal at the top straps) | sign-off ir check |
| Power in the workload | reported | top 118.6 mW, each partition 22.9 mW | sign-off power check |
| Bench, all runs | BENCH PASS, under 40 s together | 12 of 12 pass in 74 s on the ECO'd top (11 in 85 s on release 1.1's), 11 of 11 in 76 s in the partition's sign-off | sign-off bench check |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 14 of 20 (release 1.1's survivors); partition 27 of 30, 15 of 20 | sign-off mutants check |
| DRC and LVS | clean | clean at both levels | sign-off drc and lvs checks |
| Hand-off views | Liberty against the routed top within the stated tolerance | every port of the slow, typical and fast views within 7.9 ps of the routed top (tolerance 11.5 to 13.8 ps) | `eco-check-views` |

The ECO's own targets, on the sign-off's frozen figures (Confidence threshold ECO notes, Its sign-off):

| Figure | Goal | Measured |
|---|---|---|
| Cells of release 1.1 moved | 0 | 0 |
| Cells added | at most 294, twice the patch's 147 | 205: the patch's 147 and 58 buffers that keep its pins off release 1.1's nets |
| Cells removed, resized | reported | 89 gates that drove nothing once the patch took their loads; 0 resized |
| Nets routed again | at most 800 | 635 |
| Ports, pins, pin order, outline, placement, clock tree, TopMetal1 and TopMetal2 | unchanged but for the listed exceptions | unchanged |

## Status: release 1.2, signed off

Release 1.2 is commit 0e8d0ad. Its `make signoff` from a clean checkout (run and record
swe_mapper-signoff-5) rebuilt both levels of release 1.1 to GDS, applied the ECO to the top,
and gave SIGNOFF PASS at `swe_correlator`, at `swe_mapper` and at the ECO's configuration
`swe_mapper_confidence_threshold`; every check of the project's own passed with its fault run
on release 1.1's top and on the ECO'd top, and `signoff run --release` then passed on all three.
The later commits carry only the records and documents of that run.

Release 1.2 adds the register `CONF_MIN` (0x0024): a pixel whose confidence is below it is
sent with speed 65535, and the `ID` version is 0x02. It was made as an ECO on release 1.1's
routed top (`eco/confidence_threshold/`): the patches to the RTL, model and bench are applied
to a copy, the patched top is synthesized, a script finds the register inputs that differ from
the release 1.1 netlist and their cones, and the layout script places and routes them on the
final database with every other cell locked (record swe_mapper_confidence_threshold-eco-1).
The equivalence tool and the sign-off's equivalence check both prove the ECO'd netlist equal to
the patched synthesis.
Setup and hold, the IR drop, the skew between levels and the budgets keep release 1.1's
figures.

Release 1.1 is commit 6232aaf (run swe_mapper-signoff-4), and `make` still rebuilds it: its
RTL, bench, model, constraints and flow are unchanged. It made the partition's port budgets
true at both levels (records swe_mapper-budgets-1 and swe_mapper-budgets-2). Release 1.0 is
commit 220660b (run swe_mapper-signoff-3). Two targets of the project's own stay open in `signoff/pending`: the
bench's runs take about twice the 40 s aim, and on the sign-off's extraction the latest top
register arrives 15 ps after the floorplan document's 2.8 ns (see below).

## Planned size

The plan estimated 17,000 cells for the partition and 14,000 for the top level, about 82,000
for the block. Synthesis in run swe_mapper-signoff-4 gives 18,960 cells for the partition
(4,446 of them registers) and 21,036 for the top level (3,948 registers), so the block is
planned at about 96,900 cells. The routed layouts hold 22,422 cells in each partition and
34,524 at the top, 124,212 in all. Release 1.2's patched top synthesizes to 21,182 cells, and
its ECO adds 205 cells to the routed top and removes 89, which gives 34,640. The partition's
excess lies in its registers (4,446 against about 2,850); most of the top's lies in the regression (9,692 cells, 3,120 of them in its
eight-beat result buffers) and in the crossbar's channel selects (3,859).
The specification (Planned size) gives the split by unit. Neither level was padded or cut to
meet the estimate.

## RTL freeze

The RTL is frozen from commit e602748. From there the sign-off holds each level to its outline
as a goal, and CI runs the coverage check. Release 1.1 changed one rule of the dispatcher (a
job is issued only into an empty job register, commit 8e4381d), after a review of its own
(review table, rows 21 and 22). Release 1.2 changes the RTL only through the ECO's patch
(`eco/confidence_threshold/rtl.patch`), reviewed before it was applied (rows 23 to 26). The
outlines follow from the area sums in the floorplan documents:

| Level | Outline (um) | Derivation |
|---|---|---|
| `swe_correlator` | 703.68 x 1058.40 | 423,063 um² of synthesized cells with their scan flops and scan-enable tree, at 58%, gives a core of 729,419 um²; the core is as high as the bank array allows (278 rows, 1050.84 um), so 694.08 um wide, and the die adds the margins for the pins and the grid's ends (partition floorplan document, Outline) |
| `swe_mapper` | 5644.32 x 1190.70 | the sum of the columns west to east: two partitions each side, the plain channels, the port columns, three SRAM columns and their gaps; the height is the bank array's six SRAM rows, the gaps between the rows that stand back to back and three channels sized by their wires (floorplan document, Outline) |

## Closed and open

Closed: the specification and interface documents, the reference model, the whole RTL with
`LAG_LANES` = 4 (frozen, see above), the testbench with full coverage, the interface's port
properties and mutants in CI, the ring protocol models (`make model`), the constraints of both
levels and modes, scan at both levels, the clock trees, routing with no global-route overflow,
antenna diodes at the partitions' pins and the stricter antenna check, fill and GDS of both
levels with the top's GDS assembled from the partitions' and the SRAMs', the hand-off views of
both levels with the check of the top's, the top's repair stages, the partition's port budgets
by group and direction with the budget views and the budget check, the integration notes, and
every check of the project's own with its fault run. Release 1.2's `CONF_MIN` is closed as an
ECO on release 1.1's routed top, with its patches, its layout script, its own sign-off
configuration with the frozen checks and goals, the equivalence of its netlist with the
patched synthesis, its views and every check of the project's own on the ECO'd top. Both
levels and the ECO are signed off: SIGNOFF PASS in the whole sign-off and at the release
bars.

Open items stand in `signoff/pending` with their figures, and the review table (Design
review, Findings) gives the state of each review finding:

- The eleven bench runs take 73 to 86 s together against 40 s (77 s in run
  swe_mapper-signoff-4), and release 1.2's twelve take 74 s. Two runs must each send a whole
  map at 4 lag lanes, and the design's own evaluation is 96% of their work, so those two need
  about 58 s without any bench work (verification plan, Results).
- Seven mutants of the top's draw (six in control logic) and eight of the partition's
  survive. Each changes nothing at the ports or only the cycle in which a pixel leaves, which
  the interface leaves free; the partition's `reset_sync` mutant would need a property bound
  inside the design, which the sign-off's design check refuses (verification plan,
  Mutants).
- The partition holds 4,446 flops against the plan's 2,850, so the strip is 5644 x 1191 um
  (4.74 to 1), and the outer partitions' pins lie about 0.75 mm from their port columns. The
  read requests and results take 5.0 ns of the period outside the partition, not the plan's
  4.0 ns: their skid buffers and FIFOs stay in the centre, because in the port columns they
  lengthen the top's binding path (partition floorplan document, Timing budgets).
- The latest top register (`u_store.u_bank15.dout[10]`) arrives at 2.815 ns on the sign-off's
  slow-corner extraction, 0.015 ns past the floorplan document's 2.8 ns (2.694 ns in release
  1.0). `make check-skew`, which holds the layout to that target, reads the flow's own
  extraction, where the same register arrives at 2.551 ns, so it passes; on the sign-off's
  extraction the target is missed. The late registers are bank 15's read-data registers,
  behind its read clock gate (0.38 ns) and four inverter levels after it. No attempt to
  shorten that branch was made in this release.
  The top's registers also spread over 0.344 ns on that extraction (0.298 ns on the flow's),
  where the floorplan document gives the tree builder 200 ps; no check of the project's own
  measures that spread, and release 1.0 had 0.239 ns.
- Release 1.2: the ECO's goals on the frozen figures were set after its first two
  development layouts, once the frozen figures of the first (147 cells added, 595 nets
  rerouted) had been seen, not before the first ECO run as they should have been. The sign-off's
  draw of mutants held no mutant in the changed lines; 22 mutants of those lines were run by
  hand and all caught, which is the bench's own figure. A write of `CONF_MIN` in the window
  that the interface document leaves open is not exercised (verification plan, Release 1.2).
  The patch finder takes a register input as unchanged where its cone has the same shape or
  gives the same values on random inputs, and proves only the nets that it reads from the
  database; the equivalence of the whole ECO'd netlist with the patched synthesis is the proof
  that it missed nothing. One gate of the patch (`eco_conf_67`) was legalized 507 um from
  its place, next to the fenced port data registers, and its far inputs are buffered.
- Estimates, not measurements: power at the typical corner without glitches, the drop along
  the TopMetal2 straps (the sign-off treats them as ideal supplies), and the partition's own
  clock tree read with the flow's extraction.
- Not run: layer density and a second placement seed.

No locked limit was found to misstate the requirements.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, the
sign-off command `signoff` on the path (it is the project's sign-off, and only its SIGNOFF
PASS signs a level off), and the tools that `tools/README.rst` lists with their versions and
the step that each runs. The ECO also needs `patch` and the SAT solver `z3` (Debian packages
of those names).

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lock check, the model's self-check, lock, design, bench, mutants and coverage of the top, the four-state, read-latency and port-property checks, the partition's bench, the partition's flow through placement with its checks, equivalence and early sign-off, the top through placement with early sign-off and the floorplan check of both levels, and the patched bench of release 1.2 |
| `make signoff` | Both levels from a clean checkout to GDS, the top's repair stages included, the whole sign-off of each level, the top's hand-off views, and every check of the project's own with its fault run, then release 1.2's ECO with the same (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make eco-layout` | Release 1.2's ECO on the final top of `make top-fix`, into `build/eco/confidence_threshold/final/`; `make eco-signoff`, `eco-equivalence`, `eco-views` and the `eco-` checks follow it (`tools/README.rst`) |
| `make sim TEST=edges` | One testbench run in the simulator; `make sim-all` runs all eleven |
| `make model` | The ring protocol models (needs the Debian package `rumur`) |
| `make partition-final`, `make partition-views` | The partition to GDS, and its LEF, Liberty and budget views for the top |
| `make top-fix` | The top to GDS through both repair stages, into `build/swe_mapper/final/` |
| `make views`, `make check-views` | The top's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/swe_mapper/views/`, and their check against the routed top |
| `make check-antenna` | The kit's antenna deck made strict over the merged top GDS (about 17 minutes); a ratio up to 220 against 200 stands and is listed, anything higher fails |
| `make check-floorplan`, `check-skew`, `check-tm2`, `check-clock-slew`, `flat-timing`, `check-budgets`, `scan-flush`, `four-state`, `read-latency`, `check-properties` | The project's own checks (each but the last has a `-fault` run; `check-properties` breaks each property itself); `tools/README.rst` lists what each measures |
| `make pin-table`, `make budget-table`, `make spare-table` | Regenerate the pin coordinates and the budgets against flat slack of the integration notes, and the table of spare cells |

Make `build/` a link to a folder that survives between checkouts if you want stages to be
reused; the flow redoes a stage when its inputs change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplans, correlator and dispatcher notes, verification plan, ring models, review table, integration notes with the generated pin coordinates and port budgets |
| `rtl/` | SystemVerilog: `common/` wrappers, `corr/` the partition, `top/` the top level |
| `tb/`, `model/`, `tests/cases/` | Testbench and port properties, reference model and generated cases; `tb/scan/` the scan flush, `tb/fourstate/` the four-state and read-latency checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and Tcl hooks by level, `common/` shared hooks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `eco/` | Release 1.2's ECO: its RTL, model and bench patches, its design description and its layout script |
| `designs/` | The partition's design description (the top's is `design.json`) |
| `runs/` | The run table, the sign-off figures and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools, with the top's first repair stage |
| `scripts/` | The project's own layout, antenna, view and scan checks, the ECO's patch finder, the generators of the integration notes' tables and the test step runner |
