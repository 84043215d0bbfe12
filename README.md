# mutare-swe

mutare-swe is `swe_mapper`, the shear-wave speed mapper of a point-of-care ultrasound back end,
in IHP SG13G2 at 133.33 MHz. It takes displacement traces from the displacement estimator,
keeps eight depth rows of them in sixteen SRAMs, correlates each pixel's trace against its
eight lateral neighbours in four hardened correlator partitions (`swe_correlator`, instances
`u_corr0` to `u_corr3`), fits delay against distance, and sends one speed, confidence and
position word per pixel to the scan converter.

![Placed top level: partitions P0 and P1 west, P2 and P3 east, the bank array of sixteen SRAMs in the middle](doc/images/swe_mapper_placed.png)

The picture is the placed top of run 22 (`make top-picture`, scaled down), with the four
partitions as abstracts. It is not routed.

**Status: not signed off.** Both levels are placed at full size on the designed floorplan. The
partition is also routed to GDS, and its own sign-off is OPEN on one item (`record`) with 26
checks passed, DRC and LVS among them. The top is not routed yet. The figures in this file
come from commit 1b32405 and the runs named in the table; the run records are in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.5 ns, slack >= 0 at sign-off; >= -0.375 ns at placement | partition +0.891 ns at placement, +0.657 ns routed and extracted; top -0.235 ns at placement | swe_correlator place-3 and route-1, swe_mapper place-4 run 22 |
| Throughput, scaled to 8 lag lanes | <= 300 cycles per pixel | 201.9 (403.8 at 4 lanes) | bench `+test=workload` |
| Lag lanes | 4 to 8, nearest the 17,000-cell estimate | 4 (18,878 cells; 22,103 at 8) | runs/swe_correlator-place-1.rst |
| Partition cells | estimate 17,000, limit 34,000 | 18,878 after synthesis | runs/swe_correlator-place-1.rst |
| Top cells | estimate 14,000, limit 28,000 | 21,109 after synthesis | swe_mapper place-4 run 22 |
| Starting utilization | partition 58%, top free area 52% | 59.0%, 52.4% | floorplan check on swe_correlator place-3 and swe_mapper run 22 |
| Plain channels between partitions | <= 25 um | 20 um | floorplan check |
| Global route overflow | none | partition 0; top 11,735 tracks | swe_correlator route-1, swe_mapper run 22 |
| Read request to lanes, no contention | <= 6 cycles | 6 (crossbar latency assertion in simulation) | bench, all runs |
| Input, output and control delays | 2.7, 3.0 and 10 ns | constrained, early sign-off passes on both levels | CI |
| Static IR drop | 1.5% per level | partition within its limit (sign-off ir check); top not run | swe_correlator signoff-1 |
| Bench, all runs | BENCH PASS, under 40 s together | 10 of 10 pass; 101 s | `signoff run --only bench` |
| Gate-level simulation of the partition | every run from random and all-ones starts | 20 of 20 | `signoff run signoff/swe_correlator.toml --only gatesim` |
| DRC and LVS of the partition | clean | 0 markers, LVS clean | swe_correlator signoff-1 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 14 of 20 | `signoff run --only mutants` |

## Closed and open

Closed: the specification and interface documents, the reference model, the whole RTL with
`LAG_LANES` = 4, the testbench with mutants in CI, the ring protocol models (`make model`), the
constraints of both levels and modes, the flow of both levels through placement with the
floorplan check, and the partition's clock tree, routing and GDS.

Open items stand in `signoff/pending` with their figures, and the review table in
`doc/design_review.rst` gives the state of each review finding. The main ones:

- The top's global route overflows by 11,735 tracks (run 22), so the top has not been routed,
  and its clock tree, hold repair, GDS, hand-off views and whole sign-off have not been run.
  Flat timing across both levels, the skew between levels, the scan shift simulation and the
  four-state control-output check are not written yet.
- The ten bench runs take 101 s together against 40 s, because two runs must each send a whole
  map at 4 lag lanes.
- 14 of 20 control mutants are caught (the bar is 14); the six survivors change only timing at
  the ports or nothing visible there (`doc/verification.rst`).
- The partition's sign-off lacks its `record` row in `runs/signoff.csv`.
- The partition holds 4,446 flops against the plan's 2,850, so the strip is 5644 x 1191 um
  (4.74 to 1) rather than about 4.8 x 1.08 mm, and the outer partitions' pins lie about 0.85 mm
  from their port columns.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, the
sign-off command `signoff` on the path (it is the project's sign-off, and only its SIGNOFF
PASS signs a level off), and the tools that `tools/README.rst` lists with their versions.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lock check, the model's self-check, lock, design, bench and mutants of the top, the partition's bench, the partition's flow through placement with its checks, equivalence and early sign-off, and the top through placement with early sign-off and the floorplan check of both levels |
| `make sim TEST=edges` | One testbench run in the simulator; `make sim-all` runs all ten |
| `make model` | The ring protocol models (needs the Debian package `rumur`) |
| `make ci-partition`, `make partition-views` | The partition through placement, and its LEF and Liberty views |
| `make top-place`, `make top-timing`, `make top-route-probe` | The top through placement, its timing and a global route |
| `make check-floorplan` | The floorplan and scan check of both placed levels |

Make `build/` a link to a folder that survives between checkouts if you want stages to be
reused; the flow redoes a stage when its inputs' content changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplans, correlator and dispatcher notes, verification plan, ring models, review table, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `corr/` the partition, `top/` the top level |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and Tcl hooks by level, `common/` shared hooks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | The partition's design description (the top's is `design.json`) |
| `runs/` | The run table and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `scripts/` | The floorplan check and the test step runner |
