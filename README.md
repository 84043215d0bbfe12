# mutare-swe

mutare-swe is `swe_mapper`, the shear-wave speed mapper of a point-of-care ultrasound back end,
in IHP SG13G2 at 133.33 MHz. It takes displacement traces from the displacement estimator,
keeps eight depth rows of them in sixteen SRAMs, correlates each pixel's trace against its
eight lateral neighbours in four hardened correlator partitions (`swe_correlator`, instances
`u_corr0` to `u_corr3`), fits delay against distance, and sends one speed, confidence and
position word per pixel to the scan converter.

![Routed top level: partitions P0 and P1 west, P2 and P3 east, the bank array of sixteen SRAMs in the middle, Metal2 to Metal5](doc/images/swe_mapper_routed.png)

The picture is the routed top of release 1.4 from run swe_mapper-signoff-9
(`make eco-picture ECO_NAME=error_halt`), drawn from the merged GDS with the partitions' own
routing.

## Targets and results

Every figure below comes from run swe_mapper-signoff-9, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of commit 0f9c36f (release 1.4), unless the last
column names another run. That run rebuilt release 1.3's partition, base top and ECO'd top,
whose final DEF files equal run swe_mapper-signoff-8's byte for byte, and then made release
1.4's change in the metal layers on the ECO'd top; the top's figures are release 1.4's released
top's. The 46 steps ran in 172 minutes and all passed. The run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.5 ns, slack >= 0 at sign-off | partition +1.290 ns, top +0.070 ns (release 1.3: +1.290, +0.126) | sign-off of each level |
| Hold, fast corner | >= 0 at sign-off | partition +0.083 ns, top +0.094 ns (release 1.3: +0.083, +0.095) | as above |
| Flat timing across both levels, all four placements | no partition port that passes alone fails flat | 0 such ports; flat setup +0.070 ns, hold +0.095 ns | `eco-flat-timing ECO_NAME=error_halt` |
| Partition port budgets, all four placements, both modes and corners | the top keeps inside its share at every budgeted port (partition floorplan document, Timing budgets) | 150 ports within budget, 0.278 ns to spare at the least, as in release 1.3 (0.334 ns on the base top; 0.453 ns in release 1.2) | `eco-flat-timing ECO_NAME=error_halt` |
| Latest register of either level, sign-off's extraction, slow corner | <= 2.8 ns (floorplan document, Clock tree) | 2.557 ns (release 1.2: 2.815 ns) | `eco-check-skew ECO_NAME=error_halt` |
| Spread of the top's registers, same | <= 200 ps | 0.136 ns (release 1.2: 0.344 ns) | `eco-check-skew ECO_NAME=error_halt` |
| Skew across a partition's boundary, and top against partition | 0.30 ns and 0.50 ns | 0.091 ns at the ports and 0.206 ns overall at worst (release 1.2: 0.164 and 0.372 ns on this extraction) | `eco-check-skew` |
| SRAM against the registers that feed or read it | 0.50 ns | 0.146 ns at worst | `eco-check-skew` |
| The flow's final timing against the sign-off's, same database | slack within 50 ps, clock arrivals within 20 ps | within 1 ps at both levels, both modes, slow and fast corners (release 1.2: 79 ps in the partition, 333 ps at the top) | `correlation`, records swe_correlator-correlation-1 and swe_mapper-correlation-1 |
| Placement estimate against the extraction, 100 worst setup paths, slow corner | given in the correlation records | partition mean -0.004 ns (+0.115 with the kit's values); top mean -0.715 ns (-1.175) | as above |
| Throughput, scaled to 8 lag lanes | <= 300 cycles per pixel | 201.9 (403.8 at 4 lanes) | bench `+test=workload` |
| Lag lanes | 4 to 8, nearest the 17,000-cell estimate | 4 (18,878 cells; 22,103 at 8) | record swe_correlator-place-1 |
| Partition cells | estimate 17,000, limit 34,000 | 18,960 after synthesis, 23,331 as placed with 360 spare and tie cells | sign-off size check |
| Top cells | estimate 14,000, limit 28,000 | 21,118 after synthesis of the patched RTL, 36,413 as placed with 780 spare and tie cells | sign-off size check |
| Spare cells | about 1 to 2% of each level's cells | partition 264 spares and 96 tie cells in 24 groups, top 572 spares and 208 tie cells in 52 groups; release 1.4 uses 18 of the top's | `spare-table` |
| Outline | partition <= 745,000 um², top <= 6,721,000 um² (goals from RTL freeze) | 744,775 um² and 6,720,690 um² | sign-off goals |
| Starting utilization | partition 58%, top free area 52%, within 3 points | 59.7%, 53.2% (release 1.2: 59.2%, 51.7%) | `check-floorplan` |
| Plain channels between partitions | <= 25 um | 20.2 um | `check-floorplan` |
| Global route overflow | none | 0 at both levels | flow logs |
| Antennas across the partitions' edges | the kit's ratio, up to 220 against 200 | no marker in the merged GDS | `eco-check-antenna` |
| Read request to lanes, no contention | <= 6 cycles | 6 in every partition | `eco-read-latency` |
| Control outputs after reset | never unknown | 31 known for 400 cycles, and `halt_on_error` and `run` with them | `eco-four-state ECO_NAME=error_halt` |
| Scan | every chain flushes at both levels | 13 chains of 72 to 2,223 flops; chain 9 has 1,939 with the spare flop that holds `halt_on_error`, every other spare flop is off the chains | `eco-scan-flush ECO_NAME=error_halt` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `eco-check-tm2` |
| Clock-path slew | measured where the SDC limits it | no limit in the SDC (not applicable) | `eco-check-clock-slew` |
| Static IR drop | 1.5% per level | top 0.260%, partition 0.070% (release 1.2: 0.119%, 0.088%; supplies ideal at the top straps) | sign-off ir check |
| Power in the workload | reported | top 122.4 mW, each partition 23.6 mW | sign-off power check |
| Bench, all runs | BENCH PASS, under 40 s together | 12 of 12 entries pass in 112 s on release 1.4's top (`registers` and `error_halt` in one entry), 12 of 12 in 105 s on release 1.3's, 11 of 11 in 78 s in the partition's sign-off | sign-off bench check |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | release 1.4's top 29 of 30, 15 of 20; partition 27 of 30, 15 of 20 | sign-off mutants check |
| DRC and LVS | clean | clean at both levels | sign-off drc and lvs checks |
| Hand-off views | Liberty against the routed top within the stated tolerance | every port of the slow, typical and fast views within 9.2 ps of the routed top (tolerance 11.6 to 16.4 ps) | `eco-check-views ECO_NAME=error_halt` |

Release 1.4's change, on its sign-off's frozen figures (Halt on error ECO notes, Its sign-off):

| Figure | Goal | Measured |
|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0 each |
| Nets routed again | at most 100 | 53 (35 wired anew, 18 new) |
| Ports, pins, pin order, outline, placement, base layers, clock tree, Metal5, TopMetal1, TopMetal2 and the vias between them | unchanged | unchanged (frozen, 12 of 12 items) |
| Masks that differ from release 1.3's | within Metal1 to Metal4 and Via1 to Via3 | Metal2, Metal3, Metal4, Via1, Via2, Via3 (`halt-masks`) |
| Spare cells | the change's gates and register from them alone | 18 used, 13 of them in groups `x5y3` and `x6y3` by the register file |

Release 1.2's ECO, as release 1.3 carries it, on its sign-off's frozen figures (Confidence
threshold ECO notes, Its sign-off):

| Figure | Goal | Measured |
|---|---|---|
| Cells of the base layout moved | 0 | 0 |
| Cells added | at most 294, twice release 1.2's patch of 147 | 261: the patch's 150, 91 buffers that keep its pins off the base's nets, and 20 cells of the patch's repair (8 buffers on the new registers' far loads, 12 on long wires) |
| Nets routed again | at most 800 | 699 (802 in run swe_mapper-signoff-6, before the route held the base's wires) |
| Ports, pins, pin order, outline, placement, clock tree, TopMetal1 and TopMetal2 | unchanged but for the listed exceptions | unchanged |
| Spare cells | left where they stand | all 780 in place, none used (release 1.4 uses 18) |

## Status: release 1.4

Release 1.4 adds `CTRL` bit 1, `halt_on_error`, and sets the `ID` version to 0x03 (interface
document, Halt on error). The change is made in the metal layers alone, on release 1.3's
released top, from the spare cells that it carries (`eco/error_halt/`, ECO notes): 18 spares
are used, no cell is added, removed, moved or resized, and the partition is not changed. Its
`make signoff` from a clean checkout of commit 0f9c36f (run and record swe_mapper-signoff-9)
rebuilt release 1.3's partition and base top, whose final DEF files equal run
swe_mapper-signoff-8's byte for byte, and release 1.3's ECO'd top, whose DEF equals release
1.3's (step `release13-same`), and then made release 1.4's change on it. It gave SIGNOFF PASS
at `swe_correlator`, `swe_mapper`, `swe_mapper_confidence_threshold` and
`swe_mapper_error_halt`, and every check of the project's own passed with its fault run on
the base top, on release 1.3's ECO'd top and on release 1.4's. `signoff run --release` passed
on all four. The released top is release 1.4's.

What release 1.4 changes:

- The function: `halt_on_error`, with its timing in cycles, where requests meet, and the
  procedure that goes on after a halt while a map is discarded, in the specification and the
  interface document. A review of the change from those documents and the RTL patch alone gave
  twelve rows of the review table (Design review, rows 27 to 38).
- The layout: the patch in the spares' types (`eco/error_halt/patch.txt`), proved and checked
  against a synthesis of the patched RTL, wired from 18 spares by the register file and routed
  on Metal2 to Metal4 with every other net's wire held. No net with wire on Metal5 or above
  changes: the writer's and dispatcher's `enable` inverter now reads the new `run` term, and
  its other loads are mended where they lead (ECO notes; record
  swe_mapper_error_halt-eco-1).
- The masks: release 1.4's GDS differs from release 1.3's on Metal2, Metal3, Metal4, Via1,
  Via2 and Via3 alone (`make mask-diff`, with its fault run), and scan chain 9 is one
  flip-flop longer (integration notes, Release 1.4 and Scan).
- The spare cells document marks the spares that the change uses.
- The floorplan document's account of the trunk's missing parasitics is corrected: nets named
  as their drivers lost them, not the wire rule (record swe_mapper-ndr-1, with its small case
  in `tests/ndr_extraction`).

Release 1.3 is commit 4bb755e (run swe_mapper-signoff-8; its documents at d6b2db4), release
1.2 commit 0e8d0ad (run swe_mapper-signoff-5), release 1.1 commit 6232aaf (run
swe_mapper-signoff-4) and release 1.0 commit 220660b (run swe_mapper-signoff-3); their records
stay in `runs/`. `make` builds release 1.3's layout and both ECOs on it.

## Planned size

The plan estimated 17,000 cells for the partition and 14,000 for the top level, about 82,000
for the block. Synthesis in run swe_mapper-signoff-6 gives 18,960 cells for the partition
(4,446 of them registers) and 21,139 for the top level (3,948 registers), so the block is
planned at about 96,980 cells. The routed layouts hold 23,331 cells in each partition, 360 of
them spare and tie cells, and 36,413 at the ECO'd top of run swe_mapper-signoff-8, 780 of them
spare and tie cells.
The partition's excess lies in its registers (4,446 against about 2,850); most of the top's
lies in the regression (9,692 cells, 3,120 of them in its eight-beat result buffers) and in the
crossbar's channel selects (3,859). The specification (Planned size) gives the split by unit.
Neither level was padded or cut to meet the estimate.

## RTL freeze

The RTL is frozen from commit e602748. From there the sign-off holds each level to its outline
as a goal, and CI runs the coverage check. Release 1.1 changed one rule of the dispatcher (a
job is issued only into an empty job register, commit 8e4381d), after a review of its own
(review table, rows 21 and 22). Release 1.2 changes the RTL only through the ECO's patch
(`eco/confidence_threshold/rtl.patch`), reviewed before it was applied (rows 23 to 26), and
release 1.3 changes none. The outlines follow from the area sums in the floorplan documents:

| Level | Outline (um) | Derivation |
|---|---|---|
| `swe_correlator` | 703.68 x 1058.40 | 423,063 um² of synthesized cells with their scan flops and scan-enable tree, at 58%, gives a core of 729,419 um²; the core is as high as the bank array allows (278 rows, 1050.84 um), so 694.08 um wide, and the die adds the margins for the pins and the grid's ends (partition floorplan document, Outline) |
| `swe_mapper` | 5644.32 x 1190.70 | the sum of the columns west to east: two partitions each side, the plain channels, the port columns, three SRAM columns and their gaps; the height is the bank array's six SRAM rows, the gaps between the rows that stand back to back and three channels sized by their wires (floorplan document, Outline) |

## Closed and open

Closed: the specification and interface documents, the reference model, the whole RTL with
`LAG_LANES` = 4 (frozen, see above), the testbench with full coverage, now in the lock, the
interface's port properties and mutants in CI, the ring protocol models (`make model`), the
constraints of both levels and modes, scan at both levels, the designed clock trunk of the top
and the clock targets on the sign-off's extraction, the flow timed at the sign-off's corners
with its correlation records, spare cells at both levels with their table, routing with no
global-route overflow, antenna diodes at the partitions' pins and the stricter antenna check,
fill and GDS of both levels with the top's GDS assembled from the partitions' and the SRAMs',
the hand-off views of both levels with the check of the top's, the top's repair stages, the
partition's port budgets with the budget views and the budget check, the integration notes,
every check of the project's own with its fault run, release 1.2's `CONF_MIN` as an ECO,
carried onto release 1.3's base with its own sign-off, equivalence, views and checks, within
all its goals, and release 1.4's `halt_on_error` as a change in the metal layers alone from
release 1.3's spares, with its review, bench, sign-off, equivalence, views, checks and mask
list, within all its goals.

Open items stand in `signoff/pending` with their figures, and the review table (Design
review, Findings) gives the state of each review finding:

- Release 1.4's review left five rows open (rows 28 to 31 and 37), each a case that the bench does
  not run: an error put into the next map in the window of the recovery procedure, a halt while
  an earlier complete map still has pixels to dispatch, a control reset that cuts a clear of
  `ERRORS`, a core reset under a waiting write of `CTRL`, and the dispatcher's own edges after
  an error, which lie inside the block where the bench does not reach. A dispatcher that halts
  one cycle late passes the bench; the bench checks only what follows at the ports.
- The sign-off's mutant draw holds no mutant in release 1.4's changed lines, as in release
  1.2's; nine faults of those lines made by hand were run instead, and eight fail the bench
  (verification plan, Halt on error). Release 1.4's run shares a bench entry with `registers`,
  because the sign-off takes at most twelve runs.
- Release 1.4's patch is written by hand in the spares' types (`eco/error_halt/patch.txt`); the
  script resolves and checks it, and the equivalence check proves the result, but no tool
  derives it. Its spares are chosen greedily in the patch's order, and the gates that read the
  register file take the spare nearest their drivers rather than their loads, which the change
  asked for; with every gate by its loads setup failed by 0.297 ns (record
  swe_mapper_error_halt-eco-1). Its equivalence fault run ends in a found difference that the
  unpaired spare flip-flops leave undecided (exit 2), which the fault run counts as caught.
- The kit's extraction rules hold one width a layer, so the sign-off reads a wider wire at the
  default width's resistance and capacitance (record swe_mapper-ndr-1). No check fails on it,
  and no wire of the design carries a wider rule; the next base layout is to give the trunk a
  rule of double spacing at the default width.
- Release 1.3 keeps every figure of release 1.2 but three, each within its own target. The
  top's static IR drop is 0.260% against 0.119% (target 1.5%): the worst point is the clock
  trunk's hub at the centre of channel B, where seven drive-16 taps and gate feeds landed on
  one VDD rail at the edge of the channel's middle keep-out. Three layouts spread them (record
  swe_mapper-ir-1): 0.175%, 0.137% and 0.122%, the last with a logic cell as the worst point,
  but none closed its timing, so the release keeps the trunk of run swe_mapper-signoff-6. The
  least margin of the partition's port budgets is 0.334 ns on the base top and 0.278 ns on
  the ECO'd top against 0.453 ns, at `u_corr0/rd_req_bank[2]`, with every budgeted port
  passing: two drive-1 gates sit on that 3.3 mm request path, no repair stage of the top keeps
  a setup margin, and the ECO's held route adds coupling beside it; two layouts that kept
  0.5 ns of each budget in the top's views failed their timing (record swe_mapper-budgets-3).
  The starting utilization rose from 59.2% to 59.7% in the partition and from 51.7% to 53.2%
  at the top, with the spare cells and the trunk's pads (targets 58% and 52% within 3 points).
- The eleven bench runs take 73 to 86 s together against 40 s (78 to 89 s in this run's
  sign-offs). Two runs must each send a whole map at 4 lag lanes, and the design's own
  evaluation is 96% of their work, so those two need about 58 s without any bench work
  (verification plan, Results).
- Seven mutants of the top's draw (six in control logic) and eight of the partition's survive, as in release 1.2. Each changes nothing at the ports or only the cycle in which a pixel leaves, which the interface leaves free; the partition's `reset_sync` mutant would need a property bound inside the design, which the sign-off's design check refuses (verification plan, Mutants).
- The partition holds 4,446 flops against the plan's 2,850, so the strip is 5644 x 1191 um
  (4.74 to 1), and the outer partitions' pins lie about 0.75 mm from their port columns. The
  read requests and results take 5.0 ns of the period outside the partition, not the plan's
  4.0 ns (partition floorplan document, Timing budgets).
- The top's estimates before routing stay 0.3 to 0.7 ns apart from the extraction on its worst
  functional paths, drive-1 cells into long wires, and no single wire value fits both them and
  the shift paths (record swe_mapper-correlation-1). The router's own timer reads such paths up
  to 0.21 ns better than the sign-off's on the same SPEF, so the last repair stage takes its
  paths from the sign-off's timing. The fix stage made the top's setup worse in two trial
  layouts of this release (records swe_mapper-budgets-3 and swe_mapper-ir-1); it was not
  traced.
- The top has 703 hold buffers against release 1.2's 639; the paths that took the extra ones
  were not traced.
- The ECO needed a setup repair of its patch on the new base (record
  swe_mapper_confidence_threshold-eco-2), because its rule for placing the new registers
  assumed release 1.1's placement of the confidence registers, and a held route with a buffer
  midway on the new registers' far loads (record swe_mapper_confidence_threshold-eco-3). The
  held route moves fewer neighbours, but the patch's wires run closer beside the base's: the
  least budget margin of the ECO'd top fell by 0.056 ns against the base's.
  Release 1.2's weaknesses stand: the goals were set after its first two layouts, the
  sign-off's mutant draw held no mutant in the changed lines, and a write of `CONF_MIN` in the
  window that the interface document leaves open is not exercised (verification plan,
  Release 1.2).
- Estimates, not measurements: power at the typical corner without glitches, and the drop
  along the TopMetal2 straps (the sign-off treats them as ideal supplies).
- Not run: layer density and a second placement seed.

No locked limit was found to misstate the requirements.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD
(`openroad`, for the extraction of the routed stages), the
sign-off command `signoff` on the path (it is the project's sign-off, and only its SIGNOFF
PASS signs a level off), and the tools that `tools/README.rst` lists with their versions and
the step that each runs. The ECO also needs `patch` and the SAT solver `z3` (Debian packages
of those names).

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lock check, the model's self-check, lock, design, bench, mutants and coverage of the top, the four-state, read-latency and port-property checks, the partition's bench, the partition's flow through placement with its checks, equivalence and early sign-off, the top through placement with early sign-off and the floorplan check of both levels, and the patched benches of releases 1.2 and 1.4 |
| `make signoff` | Both levels from a clean checkout to GDS, the top's repair stages included, the whole sign-off of each level, the top's hand-off views, every check of the project's own with its fault run and the correlation, then release 1.2's ECO with the same, then release 1.4's with the same, its patch's fault run, the spare table, the mask list and the check that release 1.3's ECO'd top is rebuilt byte for byte (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make eco-layout` | Release 1.2's ECO and its setup repair on the final top of `make top-fix`, into `build/eco/confidence_threshold/final/`; `make eco-signoff`, `eco-equivalence`, `eco-views` and the `eco-` checks follow it (`tools/README.rst`) |
| `make eco-layout ECO_NAME=error_halt` | Release 1.4's change from the spares of release 1.2's ECO'd top, into `build/eco/error_halt/final/`; the same `eco-` targets with `ECO_NAME=error_halt` follow it, and `eco-spare-patch-fault` is its patch check's fault run |
| `make mask-diff`, `make mask-diff-fault` | The layers that differ between two merged GDS files (`MASK_DIFF_OLD`, `MASK_DIFF_NEW`), failing on any outside Metal1 to Metal4 and Via1 to Via3, and its fault run |
| `make ndr-extraction-case` | The small case of record swe_mapper-ndr-1: a wire rule and net names against the sign-off's extraction |
| `make correlation` | The flow's timing against the sign-off's on each level's routed database, and the estimates against the extraction (`correlation-fault` is its fault run) |
| `make sim TEST=edges` | One testbench run in the simulator; `make sim-all` runs all eleven |
| `make model` | The ring protocol models (needs the Debian package `rumur`) |
| `make partition-final`, `make partition-views` | The partition to GDS, and its LEF, Liberty and budget views for the top |
| `make top-fix` | The top to GDS through both repair stages, into `build/swe_mapper/final/` |
| `make views`, `make check-views` | The top's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/swe_mapper/views/`, and their check against the routed top |
| `make check-antenna` | The kit's antenna deck made strict over the merged top GDS (about 17 minutes); a ratio up to 220 against 200 stands and is listed, anything higher fails |
| `make check-floorplan`, `check-skew`, `clock-insertion`, `check-tm2`, `check-clock-slew`, `flat-timing`, `check-budgets`, `scan-flush`, `four-state`, `read-latency`, `check-properties` | The project's own checks (each but the last has a `-fault` run; `check-properties` breaks each property itself); `tools/README.rst` lists what each measures |
| `make pin-table`, `make budget-table`, `make spare-table` | Regenerate the pin coordinates and the budgets against flat slack of the integration notes, and the table of spare cells |
| `make port-margins` | The released top's worst setup and hold slack by port group and the neighbours' clock window at each corner, for the integration notes |

Make `build/` a link to a folder that survives between checkouts if you want stages to be
reused; the flow redoes a stage when its inputs change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplans, correlator and dispatcher notes, verification plan, ring models, review table, integration notes with the generated pin coordinates and port budgets |
| `rtl/` | SystemVerilog: `common/` wrappers, `corr/` the partition, `top/` the top level |
| `tb/`, `model/`, `tests/cases/` | Testbench and port properties, reference model and generated cases; `tb/scan/` the scan flush, `tb/fourstate/` the four-state and read-latency checks |
| `tests/faults/`, `tests/ndr_extraction/` | The project's fault runs that need a script of their own, and the small case of the wire rule |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and Tcl hooks by level, `common/` shared hooks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `eco/` | Release 1.2's ECO (`confidence_threshold/`) and release 1.4's (`error_halt/`): their RTL, model and bench patches, design descriptions, patch and layout scripts, and notes |
| `designs/` | The partition's design description (the top's is `design.json`) |
| `runs/` | The run table, the sign-off figures and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools, with the top's first repair stage |
| `scripts/` | The project's own layout, antenna, view and scan checks, the ECOs' patch finder and spare patch check, the mask comparison, the generators of the integration notes' tables and the test step runner |
