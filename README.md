# mutare-swe

mutare-swe is `swe_mapper`, the shear-wave speed mapper of a point-of-care ultrasound back end,
in IHP SG13G2 at 133.33 MHz. It takes displacement traces from the displacement estimator,
keeps eight depth rows of them in sixteen SRAMs, correlates each pixel's trace against its
eight lateral neighbours in four hardened correlator partitions (`swe_correlator`, instances
`u_corr0` to `u_corr3`), fits delay against distance, and sends one speed, confidence and
position word per pixel to the scan converter.

![Routed top level: partitions P0 and P1 west, P2 and P3 east, the bank array of sixteen SRAMs in the middle, Metal2 to Metal5](doc/images/swe_mapper_routed.png)

The picture is the routed top of run 27 after its repair stage (`make top-picture`, scaled
down), drawn from the merged GDS with the partitions' own routing.

**Status: not signed off.** Both levels are routed to GDS at full size. The partition's whole
sign-off says SIGNOFF PASS. The top's passes every check but DRC, whose one open item is a
fault of the command (markers inside the kit's SRAMs, which it says it does not look into, and
which the kit's own deck does not find in the whole GDS); every check of the project's own
passes. The figures in this file come from commit e1f60d5, whose `make signoff` from a clean checkout
is recorded in `runs/swe_mapper-signoff-2.rst`, and from the runs named in the table; the run
records are in `runs/`.

## RTL freeze

The RTL is frozen from commit e602748. From there the sign-off holds each level to its outline
as a goal, and CI runs the coverage check. The outlines follow from the area sums in the
floorplan documents:

| Level | Outline (um) | Derivation |
|---|---|---|
| `swe_correlator` | 703.68 x 1058.40 | 423,063 um² of synthesized cells with their scan flops and scan-enable tree, at 58%, gives a core of 729,419 um²; the core is as high as the bank array allows (278 rows, 1050.84 um), so 694.08 um wide, and the die adds the margins for the pins and the grid's ends (partition floorplan document, Outline) |
| `swe_mapper` | 5644.32 x 1190.70 | the sum of the columns west to east: two partitions each side, the plain channels, the port columns, three SRAM columns and their gaps; the height is the bank array's six SRAM rows and three channels sized by their wires (floorplan document, Outline) |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.5 ns, slack >= 0 at sign-off | partition +0.657 ns, top +0.228 ns | `make signoff` (swe_mapper-signoff-2) |
| Hold, fast corner | >= 0 at sign-off | partition +0.082 ns, top +0.040 ns | as above |
| Flat timing across both levels, all four placements | no partition port that passes alone fails flat | 0 such ports; flat setup +0.226 ns, hold +0.039 ns | `make signoff` |
| Skew between levels | 0.30 ns across a boundary, 0.50 ns otherwise (own targets) | 0.217 ns and 0.249 ns at worst | `make signoff` |
| Throughput, scaled to 8 lag lanes | <= 300 cycles per pixel | 201.9 (403.8 at 4 lanes) | bench `+test=workload` |
| Lag lanes | 4 to 8, nearest the 17,000-cell estimate | 4 (18,878 cells; 22,103 at 8) | runs/swe_correlator-place-1.rst |
| Partition cells | estimate 17,000, limit 34,000 | 18,878 after synthesis | `make signoff` |
| Top cells | estimate 14,000, limit 28,000 | 21,089 after synthesis | `make signoff` |
| Starting utilization | partition 58%, top free area 52% | 59.0%, 52.3% | `make signoff` |
| Plain channels between partitions | <= 25 um | 20.2 um | `make signoff` |
| Global route overflow | none | partition 0; top 2,483 tracks over the cut capacity, all on edges with free tracks, 0 detailed-route violations | swe_mapper route-1 run 27 |
| Read request to lanes, no contention | <= 6 cycles | 6 in every partition | `make signoff` |
| Control outputs after reset | never unknown | 31 known for 400 cycles | `make signoff` |
| Scan | every chain flushes at both levels | 13 chains of 72 to 2,223 flops | `make signoff` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `make signoff` |
| Clock-path slew | measured where the SDC limits it | no limit in the SDC (not applicable); 54 ps at the registers by sign-off | `make signoff` |
| Static IR drop | 1.5% per level | top 0.116%, partition 0.088% (supplies ideal at the top straps) | `make signoff` |
| Power in the workload | reported | top 119.2 mW, each partition 23.1 mW | `make signoff` |
| Bench, all runs | BENCH PASS, under 40 s together | 11 of 11 pass; 89 to 107 s | sign-off bench check |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make signoff` |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 14 of 20; partition 27 of 30, 15 of 20 | `make signoff` |
| DRC and LVS | clean | partition clean; top LVS clean, DRC open on the command's well markers inside the SRAMs | `make signoff` |

## Closed and open

Closed: the specification and interface documents, the reference model, the whole RTL with
`LAG_LANES` = 4 (frozen, see above), the testbench with full coverage and mutants in CI, the ring
protocol models (`make model`), the constraints of both levels and modes, scan at both levels,
the clock trees, routing, antenna repair, fill and GDS of both levels with the top's GDS
assembled from the partitions' and the SRAMs', the partition's hand-off views, the top's repair
stage, the partition's sign-off (PASS), and every check of the project's own with its fault run.

Open items stand in `signoff/pending` with their figures, and the review table in
`doc/design_review.rst` gives the state of each review finding:

- The top's DRC reports 1,560 NW.b1 markers inside the SRAMs that stand back to back, where the
  command says it does not look. The kit's NWell and NBuLay tables over the whole merged GDS find
  none, so the row is a fault of the command, and `make check-wells` stands in for it.
- The eleven bench runs take 89 to 107 s together against 40 s, because two runs must each send
  a whole map at 4 lag lanes.
- The top's global route ends 2,483 tracks over its cut capacity at the mouths of channel B, on
  edges that all keep free tracks; detailed routing leaves no violation.
- Six control mutants of the top's draw and eight of the partition's survive; each changes
  nothing at the ports or only the cycle in which a pixel leaves, which the interface leaves
  free (`doc/verification.rst`).
- The partition holds 4,446 flops against the plan's 2,850, so the strip is 5644 x 1191 um
  (4.74 to 1), and the outer partitions' pins lie about 0.75 mm from their port columns; flat
  timing shows their budgets met.
- Not run: the kit's stricter antenna deck on the merged GDS (the command does not see
  antennas at the partitions' pins), layer density, and a second placement seed.

No locked limit was found to misstate the requirements.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, the
sign-off command `signoff` on the path (it is the project's sign-off, and only its SIGNOFF
PASS signs a level off), and the tools that `tools/README.rst` lists with their versions and
the step that each runs.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lock check, the model's self-check, lock, design, bench, mutants and coverage of the top, the four-state and read-latency checks, the partition's bench, the partition's flow through placement with its checks, equivalence and early sign-off, and the top through placement with early sign-off and the floorplan check of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the top's repair stage included, the whole sign-off of each level, and every check of the project's own with its fault run |
| `make sim TEST=edges` | One testbench run in the simulator; `make sim-all` runs all eleven |
| `make model` | The ring protocol models (needs the Debian package `rumur`) |
| `make partition-final`, `make partition-views` | The partition to GDS, and its LEF and Liberty views for the top |
| `make top-eco` | The top to GDS through its repair stage, into `build/swe_mapper/final/` |
| `make check-floorplan`, `check-skew`, `check-tm2`, `check-clock-slew`, `flat-timing`, `scan-flush`, `four-state`, `read-latency` | The project's own checks (each has a `-fault` run); `tools/README.rst` lists what each measures |

Make `build/` a link to a folder that survives between checkouts if you want stages to be
reused; the flow redoes a stage when its inputs' content changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplans, correlator and dispatcher notes, verification plan, ring models, review table, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `corr/` the partition, `top/` the top level |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated cases; `tb/scan/` the scan flush, `tb/fourstate/` the four-state and read-latency checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and Tcl hooks by level, `common/` shared hooks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | The partition's design description (the top's is `design.json`) |
| `runs/` | The run table, the sign-off figures and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools, with the top's repair stage |
| `scripts/` | The project's own layout and scan checks and the test step runner |
