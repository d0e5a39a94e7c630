# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Routed top level of release 1.0](runs/img/lrm_top.png)

Release 1.0 (tag `release-1.0`) holds both revisions: the base, and the B0 stepping in which a TCAM-replacement return wins an equal-priority tie. Since the release, **the bank is signed off: SIGNOFF PASS in run `so_bank7b`**. The hub, the B0 bank and the two tops are not signed off. The hub and the B0 bank are SIGNOFF OPEN, and both tops are OPEN only on their levels, every miss standing in `signoff/pending`. `doc/release.rst` describes the release and `doc/integration.rst` holds the integration notes, both as of release 1.0.

## Targets and measured results

The figures come from `signoff run` of each level on this tree's build and from its own checks, at the commit that added the runs to `runs/runs.csv`: the bank `so_bank7b`, the B0 bank `so_bank_eco6`, the top `so_top7b`, the B0 top `so_top_eco7b`, the own checks `own_checks_s6`. That build is the release_1_0 build with the stages whose inputs changed redone: the bank's two stages on its routed database, the B0 change, and the top's repair stage on its routed database. The top was not placed and routed again on the new bank views. The hub is the released one, and its figures are those of release_1_0. No clean `make signoff` has been run on this tree.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | bank +5.8 ps, top +13.5 ps, hub -150.6 ps (lane select), B0 bank -8.2 ps (`inj_armed`); flat -150.6 ps inside the hub, -89.4 ps across an edge | met for the bank and the top |
| Hold at FF, 8 ps uncertainty | >= 0 | bank +3.5 ps, top +2.2 ps, B0 bank +3.9 ps, hub -12.1 ps; flat -18.9 ps (hub lanes into bank 1) | missed in the hub and flat |
| Scan shift at 100 MHz | setup and hold >= 0 | met at every level; flat shift passes at SS, TT and FF | met |
| Merge endpoints with the 60 ps margin for the B0 change | >= 0 against the margin | 9 endpoints under it by up to 24.3 ps by the repair stage's estimate, now that `inj_armed` is among them | missed |
| Admissions and releases per cycle, sustained, lookups answered 470 to 500 cycles after admission | >= 1.0 | 1.0 and 1.0, 508 to 509 of 512 tags in flight | met |
| Longest lookup latency at full rate | 384 to 512 cycles tolerated | 503 cycles at 128 entries (derived in `doc/interface.rst`, swept in the bench) | met |
| Release latency, three same-cycle returns | <= 10 cycles | 9 | met |
| Bank and hub utilization, placed | 52% and 50%, each within one point | 52.5% and 50.2% | met |
| Die | <= 63,127 um2 | 355.32 x 177.66 um (63,126.2 um2) | met |
| SLVT share | <= 35% | bank 18.3%, hub 12.0%, top cells 3.7%, chip 15.5% | met |
| Plain channels | <= 12 um | 11.664 to 11.976 um | met |
| Static IR drop per rail | <= 0.5% partition, 2.5% top | bank 0.46%, hub 0.23%, top 1.87% | met |
| Clock-pin slew at TT | <= 60 ps | bank 59.7 ps, B0 bank 60.07 ps on one pin, hub 46.1 ps, top 47.7 ps | missed in the B0 bank |
| Port-register skew | <= 50 ps | bank 26.8 ps, hub 59.8 ps, top 31.7 ps | missed in the hub |
| Slew on data pins at SS | <= 320 ps | bank 0 pins, top 0, hub 316 | missed in the hub |
| Routing and DRC | clean | clean at every level | met |
| Idle standard-cell power | <= 15% of full load | 9.6% for the base and 9.6% for B0 (own checks on this tree's netlists); estimates at the typical corner with typical-only memory models | met |
| B0 change | <= 300 cells added or moved, equivalent to the patched RTL | 78 added, 48 Vt swaps, 0 moved; equivalence, frozen, DRC and LVS pass | met |
| Coverage, lines and branches | >= 90% | 100% at every level, three written exclusions at the top | met |

## Status

Closed:
- Bank: every check passes (`so_bank7b`). The registers at the far end of long clock leaves get a buffer of their own in an ECO stage on the routed database, which took the clock-pin slew from 70.9 to 59.7 ps (record `lrm_bank_clock_leaves`).
- Top: setup, hold, slew and routing pass after a repair stage on its routed database: -71.6 to +13.5 ps setup, -2.9 to +2.2 ps hold, 4 slew pins and 1 router violation to none (record `lrm_top_repair`). The top is OPEN only because the hub's run is.
- B0: the change is 78 cells on the routed bank, equivalent to the patched RTL, with the base's abstract. Scan shifts through the B0 bank and the B0 top.
- `make handoff` collects GDS, LEF, Liberty at three corners, netlist, SPEF per corner and the SDC of each mode with each level's sign-off report for both revisions (run handoff_s6 on this tree's build: 66 files, the bank PASS and every other level OPEN).

Open (each stands in `signoff/pending` with its figure, cause and attempts):
- Hub: setup -150.6 ps on the lane select, hold -12.9 ps, port-register skew 59.8 ps, 316 slew pins. A later hub on the hub development branch routes at -25.8 ps on 8 return inputs with hold, slew and clock-pin slew met and port skew at 56.0 ps, placed at 50.5% on a shorter outline (record `lrm_hub_acceptance`, run `so_hub7`). The top has not been built on it.
- B0 bank: setup -8.2 ps at `inj_armed` through the tie term's own read of field 1, and clock-pin slew 60.07 ps on one register whose leaf the B0 route changed (record `lrm_bank_eco_join_after`).
- Flat timing: -150.6 ps setup inside the hub, -89.4 ps across an edge, and hold -18.9 ps at FF from the hub's lanes into bank 1, whose registers are clocked 36 ps after the hub's.

RTL freeze is declared at commit 21be8a5. Every later RTL change needs a reason from a report, a review or a failing test, and the B0 change is a patch in `eco/`, applied to a copy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lrm_pkg.sv` holds the sizes and the SECDED codes |
| `tb/` | Top-level testbench (`lrm_tb.sv`) and the macro and clock-gate models |
| `model/` | Python reference model and the two Murphi protocol models |
| `flow/` | ORFS configuration, constraints by level and mode, floorplan, grid, scan and report scripts |
| `signoff/` | Sign-off configuration per level, with the locked limits |
| `doc/` | Plan, interface specification, floorplan notes, protocol models, design review record |
| `runs/` | Run table (`runs.csv`), run records and layout pictures. A commit marked `*` in the table is the commit that added the row, since the run's own commit was not written down |
| `tests/cases/` | Inputs that the project's own checks must reject |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator and Python 3. `make model` also needs Debian's `rumur`.

## Commands

The landing test is `make ci` (called by `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the bank's flow through global placement with its constraint and floorplan checks, the floorplan check on a bad input, and `signoff run --early` at every level.

| Command | What it does |
|---|---|
| `make sim TEST=workload` | One bench run; `make sim-all` runs all of them |
| `make model-check` | Bench trace against the reference model |
| `make model` | Protocol models (outside CI) |
| `make bank-place`, `make hub-place`, `make top-place` | Flow of each level to placement |
| `make bank-final`, `make hub-final` | Partition flow to GDS |
| `make bank-views`, `make hub-views` | Hand-off views of a routed partition, one corner a session |
| `make top-gds`, `make top-views` | Top to GDS on the partitions' views; its netlist and per-corner SPEF |
| `make signoff` | Every level of both revisions from a clean checkout to GDS, `signoff run` of each, and the own checks with their bad inputs, in side-by-side chains (about 3 hours); `SIGNOFF_RECORD=--record` records the figures, as for a release; step times in `build/signoff_logs/summary.txt` |
| `make eco-sim-all`, `make eco-bench-fails` | The B0 patch applied to a copy of the tree (`build/eco_src`): every bench run on it, and the patched bench failing on the base RTL |
| `make bank-eco`, `make bank-eco-views`, `make top-eco-gds` | The B0 change on the routed bank as a variant of its own, its views, and the top with them; `signoff/lrm_bank_eco.toml` and `lrm_top_eco.toml` judge them |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-idle-power`, `check-idle-power-eco`, `check-release-latency`, `eco-scan-shift` | Own checks on the final databases; `make signoff` also runs their `-fails` targets on stored bad inputs |
| `make bank-repair`, `make bank-congestion`, `make hub-congestion`, `make top-budgets` | The bank's two stages on its routed database (clock leaves, then repair), the partitions' congestion maps, the partitions' port budgets read from their views |
| `make handoff` | The hand-off set of both revisions under `build/handoff/`, with a manifest (`make handoff-fails` shows it failing on a missing file) |

## Sign-off status

Only SIGNOFF PASS from `signoff run` is sign-off. Every check that fails stands in `signoff/pending` with its figure and cause, and the rows of the project's own checks have keys without a colon. No row is a 'tool:' row: no fault of the command has been found.
