# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Routed top level of run release_1_2, the clean make signoff of 36594f9](runs/img/lrm_top.png)

This tree is release 1.2. It holds both revisions: the base, and the B0 stepping in which a TCAM-replacement return wins an equal-priority tie. Its figures come from one clean `make signoff SIGNOFF_RECORD=--record` of commit 36594f9 on an empty build folder (run `release_1_2`, record `runs/release_1_2.rst`; later commits change only records, docs and the pending list). In that run **every level of both revisions is signed off: SIGNOFF PASS for the bank, the hub, the B0 bank, the top and the B0 top**, and `signoff run --release` on the same build passed as well (runs rel_lrm_bank to rel_lrm_top_eco). Two items stay open outside the sign-off command, each in `signoff/pending`: the project's own flat timing check, which reads the three levels as one netlist and misses setup at SS by 34.3 ps and hold at FF by 1.5 ps, and the 60 ps setup margin that the plan keeps on the base bank's merge endpoints for the B0 change, which the B0 bank closed without. `doc/release.rst` describes the releases, and `doc/integration.rst` holds the integration notes.

## Targets and measured results

The figures come from run `release_1_2`: `make signoff SIGNOFF_RECORD=--record` on a clean clone of commit 36594f9 with an empty build folder, 4 h 16 min on 15 cores, which built every level of both revisions from the RTL, ran `signoff run` on the five configurations and ran the own checks.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | bank +5.8 ps, hub +4.4 ps, top +23.7 ps, B0 bank +6.4 ps, B0 top +23.7 ps; flat -34.3 ps on 9 chip return inputs into the hub's return registers | met at every level, missed flat |
| Hold at FF, 8 ps uncertainty | >= 0 | bank +3.5 ps, hub +6.8 ps, top +2.3 ps, B0 bank +3.9 ps; flat -1.5 ps (chip input `adm_valid` into the top's `adm_ready`) | met at every level, missed flat |
| Scan shift at 100 MHz | setup and hold >= 0 | met at every level; flat shift passes at SS, TT and FF (hold +9.6 ps at FF the least) | met |
| Merge endpoints with the 60 ps margin for the B0 change | >= 0 against the margin | 9 endpoints under it by up to 24.3 ps by the bank repair stage's estimate; the B0 bank then closed at +6.4 ps | missed on the base, not needed by B0 |
| Admissions and releases per cycle, sustained, lookups answered 470 to 500 cycles after admission | >= 1.0 | 1.0 and 1.0, 508 to 509 of 512 tags in flight | met |
| Longest lookup latency at full rate | 384 to 512 cycles tolerated | 503 cycles at 128 entries (derived in `doc/interface.rst`, swept in the bench) | met |
| Release latency, three same-cycle returns | <= 10 cycles | 9 | met |
| Bank and hub utilization, placed | 52% and 50%, each within one point | 52.5% and 50.4% (routed 58.0% and 54.9%) | met |
| Die | <= 63,127 um2 | 355.32 x 177.66 um (63,126.2 um2) | met |
| SLVT share | <= 35% | bank 18.3%, hub 19.7%, top cells 3.3%, chip 17.0% | met |
| Plain channels | <= 12 um | 11.664 to 11.976 um | met |
| Static IR drop per rail | <= 0.5% partition, 2.5% top | bank 0.46%, hub 0.20%, top 1.86% | met |
| Clock-pin slew at TT | <= 60 ps | bank 59.7 ps, B0 bank 59.7 ps, hub 26.6 ps, top 33.1 ps | met |
| Port-register skew | <= 50 ps | bank 26.8 ps, hub 28.5 ps, top 47.6 ps (functional clock, worst corner) | met |
| Slew on data pins at SS | <= 320 ps | 0 pins over at every level (worst 312.4 ps in the bank, 294.7 ps at the top) | met |
| Routing and DRC | clean | 0 router violations and 0 DRC markers at every level of both revisions | met |
| Idle standard-cell power | <= 15% of full load | 10.0% for the base and 9.9% for B0 (own checks of release_1_2); estimates at the typical corner with typical-only memory models | met |
| B0 change | <= 300 cells added or moved, equivalent to the patched RTL | 84 added, 5 Vt swaps, 0 moved (89 of 300); equivalence, frozen, DRC and LVS pass | met |
| Coverage, lines and branches | >= 90% | 100% at every level, three written exclusions at the top | met |

## Status

Signed off in run `release_1_2` (a clean `make signoff` of 36594f9), each with SIGNOFF PASS from `signoff run` and again from `signoff run --release`:
- Bank: 27 checks. Registers at the far end of long clock leaves get a buffer of their own in an ECO stage on the routed database (record `lrm_bank_clock_leaves`), and a repair stage swaps cells to SLVT.
- Hub: 26 checks. Lane arrivals come from registers, written one process a bit; the outline is 196.34 x 30.78 um placed at 50.4%, the free-running clock branches stand 20 ps after the mean, and a repair stage on the routed hub swaps cells to SLVT (records `lrm_hub_acceptance`, `lrm_top_repair_route`).
- B0 bank: 29 checks. The change is 84 cells and 5 Vt swaps on the routed bank, equivalent to the patched RTL, with the base's abstract and no clock net changed besides the two leaves that take the new flops (record `lrm_bank_eco_read_taps`). Scan shifts through the B0 bank and the B0 top.
- Top and B0 top: 29 and 30 checks. The nets from the chip's return inputs over bank 1 get M7 column guides before the detailed route, and the top's repair stage on the routed database changes 23 cells and routes 40 nets again, clean (record `lrm_top_repair_route`).

Open (each stands in `signoff/pending` with its figure, cause and attempts):
- Flat timing, own check: setup -34.3 ps at SS on 9 chip return inputs into the hub's return registers (from -93.6 ps in release_1_1), and hold -1.5 ps at FF from `adm_valid` into the top's `u_allocator.adm_ready`. The top's timing reads the partitions through their views, and these paths pass there. The setup miss lies in the clock: the input delay counts from the reference register's late arrival and the hub's return register captures 103 ps earlier at its early arrival. The hold miss is at the top's last-clocked register, which the repair stage did not pad because its setup slack is 14.9 ps.
- The 60 ps setup margin on the base bank's merge endpoints that the design review record (row R12) asks for the B0 change: 9 endpoints stay under it by up to 24.3 ps. The B0 change was built as one gate level and its bank signs off at +6.4 ps setup.

Thin margins and known weaknesses: the bank's clock-pin slew is 59.7 ps against 60, the top's port-register skew 47.6 ps against 50 and its hold +2.3 ps at FF. On copies of the release_1_1 top, the repair stage's route left two shorts whose cause was not found; they did not appear on this build's layout, which does not show that they cannot come back (record `lrm_top_repair_route`).

`make handoff` on the release_1_2 build collected the hand-off set of both revisions into `build/handoff/`: 64 files and their manifest, with every level's sign-off report reading PASS for the GDS that goes with it.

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
| `make signoff` | Every level of both revisions from a clean checkout to GDS, `signoff run` of each, and the own checks with their bad inputs, in side-by-side chains (4 h 16 min in run release_1_2); `SIGNOFF_RECORD=--record` records the figures, as for a release; step times in `build/signoff_logs/summary.txt` |
| `make eco-sim-all`, `make eco-bench-fails` | The B0 patch applied to a copy of the tree (`build/eco_src`): every bench run on it, and the patched bench failing on the base RTL |
| `make bank-eco`, `make bank-eco-views`, `make top-eco-gds` | The B0 change on the routed bank as a variant of its own, its views, and the top with them; `signoff/lrm_bank_eco.toml` and `lrm_top_eco.toml` judge them |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-idle-power`, `check-idle-power-eco`, `check-release-latency`, `eco-scan-shift` | Own checks on the final databases; `make signoff` also runs their `-fails` targets on stored bad inputs |
| `make bank-repair`, `make bank-congestion`, `make hub-congestion`, `make top-budgets` | The bank's two stages on its routed database (clock leaves, then repair), the partitions' congestion maps, the partitions' port budgets read from their views |
| `make handoff` | The hand-off set of both revisions under `build/handoff/`, with a manifest (`make handoff-fails` shows it failing on a missing file) |

## Sign-off status

Only SIGNOFF PASS from `signoff run` is sign-off. Every check that fails stands in `signoff/pending` with its figure and cause, and the rows of the project's own checks have keys without a colon. No row is a 'tool:' row: no fault of the command has been found.
