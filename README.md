# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Routed top level of run release_1_1, the clean make signoff of bec7119](runs/img/lrm_top.png)

Release 1.0 (tag `release-1.0`) holds both revisions: the base, and the B0 stepping in which a TCAM-replacement return wins an equal-priority tie. This tree is release candidate 1.1, and its figures come from one clean `make signoff SIGNOFF_RECORD=--record` of commit bec7119 on an empty build folder (run `release_1_1`, record `runs/release_1_1.rst`; later commits change only records, docs and the pending list). In that run **the bank, the hub and the B0 bank are signed off: SIGNOFF PASS**. The top and the B0 top are not: each has 13 router violations left by the top's repair stage at the hub's south-west corner, and each read FAIL in the run because the pending row of a slew pin that this build no longer misses still stood; that row is gone and the routing rows are in. Two of the project's own checks also fail: flat timing, where the partitions are read as netlists with their parasitics rather than as their views, and the reset X check on the RTL, which Icarus cannot compile. Each open item stands in `signoff/pending` and below. `doc/release.rst` describes the releases, and `doc/integration.rst` holds the integration notes.

## Targets and measured results

The figures come from run `release_1_1`: `make signoff SIGNOFF_RECORD=--record` on a clean clone of commit bec7119 with an empty build folder, 5 h 37 min on 15 cores, which built every level of both revisions from the RTL, ran `signoff run` on the five configurations and ran the own checks. The bank, the hub and the B0 bank came out equal in every recorded figure to the earlier runs of the same scripts (so_bank8, so_hub9, so_bank_eco7b); the top was placed on the hub's final views, where the earlier top (so_top9) was placed on an earlier hub run's views, so its figures differ.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | bank +5.8 ps, hub +6.9 ps, top +7.7 ps, B0 bank +6.4 ps; flat -93.6 ps on chip inputs into the hub (`ret_tcam_*`) | met at every level, missed flat |
| Hold at FF, 8 ps uncertainty | >= 0 | bank +3.5 ps, hub +2.4 ps, top +1.9 ps, B0 bank +3.9 ps; flat -5.7 ps (bank 0's `busy` into the top's `hub_cg_en`) | met at every level, missed flat |
| Scan shift at 100 MHz | setup and hold >= 0 | met at every level; flat shift passes at SS, TT and FF | met |
| Merge endpoints with the 60 ps margin for the B0 change | >= 0 against the margin | 9 endpoints under it by up to 24.3 ps by the bank repair stage's estimate; the B0 bank then closed at +6.4 ps | missed on the base, not needed by B0 |
| Admissions and releases per cycle, sustained, lookups answered 470 to 500 cycles after admission | >= 1.0 | 1.0 and 1.0, 508 to 509 of 512 tags in flight | met |
| Longest lookup latency at full rate | 384 to 512 cycles tolerated | 503 cycles at 128 entries (derived in `doc/interface.rst`, swept in the bench) | met |
| Release latency, three same-cycle returns | <= 10 cycles | 9 | met |
| Bank and hub utilization, placed | 52% and 50%, each within one point | 52.5% and 50.5% | met |
| Die | <= 63,127 um2 | 355.32 x 177.66 um (63,126.2 um2) | met |
| SLVT share | <= 35% | bank 18.3%, hub 18.7%, top cells 3.5%, chip 16.9% | met |
| Plain channels | <= 12 um | 11.664 to 11.976 um | met |
| Static IR drop per rail | <= 0.5% partition, 2.5% top | bank 0.46%, hub 0.18%, top 1.86% | met |
| Clock-pin slew at TT | <= 60 ps | bank 59.7 ps, B0 bank 59.68 ps, hub 30.6 ps, top 39.2 ps | met |
| Port-register skew | <= 50 ps | bank 26.8 ps, hub 30.4 ps, top 35.4 ps (functional clock) | met |
| Slew on data pins at SS | <= 320 ps | 0 pins at every level (run so_top_rows for the tops, on the release build without the old pending row) | met |
| Routing and DRC | clean | clean in the partitions; 13 router violations at each top, left by the top's repair stage at the hub's south-west corner; DRC 1 marker at each top (V5 spacing on the same net) | missed at the top |
| Idle standard-cell power | <= 15% of full load | 9.9% for the base and 9.9% for B0 (own checks of release_1_1); estimates at the typical corner with typical-only memory models | met |
| B0 change | <= 300 cells added or moved, equivalent to the patched RTL | 84 added, 5 Vt swaps, 0 moved (89 of 300); equivalence, frozen, DRC and LVS pass | met |
| Coverage, lines and branches | >= 90% | 100% at every level, three written exclusions at the top | met |

## Status

Closed in run `release_1_1` (a clean `make signoff` of bec7119):
- Bank: SIGNOFF PASS, 27 checks. Registers at the far end of long clock leaves get a buffer of their own in an ECO stage on the routed database (record `lrm_bank_clock_leaves`), and a repair stage swaps cells to SLVT.
- Hub: SIGNOFF PASS, 26 checks. Lane arrivals come from registers, the outline is 196.34 x 30.78 um placed at 50.5%, the free-running clock branches stand 20 ps after the mean, and a repair stage on the routed hub swaps 11 data cells and lane 0's clock gate to SLVT (record `lrm_hub_acceptance`).
- B0 bank: SIGNOFF PASS, 29 checks. The change is 84 cells and 5 Vt swaps on the routed bank, equivalent to the patched RTL, with the base's abstract and no clock net changed besides the two leaves that take the new flops (record `lrm_bank_eco_read_taps`). Scan shifts through the B0 bank and the B0 top.
- The slew pin that held both tops open before (`output928/A`, 342.6 ps in so_top9) is met in this build: the port buffer is now driven by a repeater of the top's, not by the hub's pin.

Open (each stands in `signoff/pending` with its figure and cause):
- Top and B0 top, routing and DRC: 13 router violations, 12 of them on M2 and M3 at the hub's south-west corner (nets `_04546_`, `_05355_`, `net3165`, `net3289`, `net5762`) and 1 V5 cut spacing on `net3207` at (184.8, 105.0) um, which is also the one DRC marker. The flow's own route of the top was clean; the top's repair stage changed 21 cells, took 42 nets again and then 428 and 17 routed neighbours in two more rounds, and 18 nets were still in violation after its last round. The earlier top of so_top9, placed on an earlier hub run's views, went through the same stage clean. No attempt has been made on this yet.
- Flat timing, own check: setup -93.6 ps at SS on 20 chip inputs (`ret_tcam_*`) into the hub's return registers, and hold -5.7 ps at FF from bank 0's `busy` into the top's `hub_cg_en`. The top's timing reads the partitions through their views, and those paths pass there. The `ret_tcam_*` port buffers at the north edge drive 73.6 um of wire across bank 1 to the hub's pins: 85 ps of wire with a 261 ps edge at the pin. Sizing the top's cells by flat timing took the setup only to -65.5 ps and its route did not converge (record `lrm_top_flat_repair`); a repeater beside the hub's pins or fewer delay cells at the hub's inputs is the next step.
- Reset X check on the RTL, own check: Icarus stops on the hub's registered lane arrival (`rtl/lrm_hub.sv`, a variable index into the outer dimension of a packed array). The check on the placed netlists passes. A generate-loop form that Icarus compiles passes the check (run `reset_x_generate`) but synthesizes to a different hub netlist, so it waits for the hub's next build.
- `make handoff` was not run on this build; the last hand-off is `handoff_s6`, on an earlier build. `signoff run --release` was not run, since the tops do not pass.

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
