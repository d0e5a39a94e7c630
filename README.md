# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Routed top level of run release_1_2, the clean make signoff of 36594f9](runs/img/lrm_top.png)

Release 1.2 is commit 36594f9. This tree holds both revisions: the base, and the B0 stepping in which a TCAM-replacement return wins an equal-priority tie. The figures below come from one clean `make signoff SIGNOFF_RECORD=--record` of commit 36594f9 on an empty build folder (run `release_1_2`, record `runs/release_1_2.rst`). In that run **every level of both revisions is signed off: SIGNOFF PASS for the bank, the hub, the B0 bank, the top and the B0 top**, and `signoff run --release` on the same build passed as well (runs rel_lrm_bank to rel_lrm_top_eco). Two items stay open outside the sign-off command, each in `signoff/pending`: the project's own flat timing check, which reads the three levels as one netlist and misses setup at SS by 34.3 ps and hold at FF by 1.5 ps, and the 60 ps setup margin that the plan keeps on the base bank's merge endpoints for the B0 change, which the B0 bank closed without. `doc/release.rst` describes the releases, and `doc/integration.rst` holds the integration notes. This tree also holds the flow, constraint, view and check changes made after release 1.2 toward release 1.3 (section "After release 1.2" below). Each was judged on its own against the release_1_2 databases, and no full build of this tree has finished yet, so the tables below still give release 1.2.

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

Open in release 1.2 (each stands in `signoff/pending` with its figure, cause and attempts, there updated with the runs after the release):
- Flat timing, own check: setup -34.3 ps at SS on 9 chip return inputs into the hub's return registers (from -93.6 ps in release_1_1), and hold -1.5 ps at FF from `adm_valid` into the top's `u_allocator.adm_ready`. The top's timing reads the partitions through their views, and these paths pass there. The setup miss lies in the clock: the input delay counts from the reference register's late arrival and the hub's return register captures 103 ps earlier at its early arrival. The hold miss is at the top's last-clocked register, which the repair stage did not pad because its setup slack is 14.9 ps.
- The 60 ps setup margin on the base bank's merge endpoints that the design review record (row R12) asks for the B0 change: 9 endpoints stay under it by up to 24.3 ps. The B0 change was built as one gate level and its bank signs off at +6.4 ps setup.
- The crossing comparison and the top's models, both added after release 1.2 and both failing on the release_1_2 databases (rows `crossing_timing` and `top_model`).

Thin margins and known weaknesses of release 1.2: the bank's clock-pin slew is 59.7 ps against 60 (41.0 ps in so_bank_tree), the top's port-register skew 47.6 ps against 50 (21.4 ps in top_places_c) and its hold +2.3 ps at FF. On copies of the release_1_1 top, the repair stage's route left two shorts whose cause was not found; they did not appear on this build's layout, which does not show that they cannot come back (record `lrm_top_repair_route`); the stage now stops on any short (record `lrm_top_repair_stop`).

`make handoff` on the release_1_2 build collected the hand-off set of both revisions into `build/handoff/`: 64 files and their manifest, with every level's sign-off report reading PASS for the GDS that goes with it.

RTL freeze is declared at commit 21be8a5. Every later RTL change needs a reason from a report, a review or a failing test, and the B0 change is a patch in `eco/`, applied to a copy.

## After release 1.2

These changes are in the tree. Each figure comes from the run named, made on copies of the release_1_2 build, with the level named rebuilt and the others as released. No `make signoff` of the tree has finished.

| Change | Run | Figure |
|---|---|---|
| Flat timing reads the top's hand-off constraints, so every budget counts from their reference register, and fails on a second reference (bad input `flat_timing_other_reference`); it times both revisions | `flat_reference` | func setup -23.7 ps at SS (was -34.3), hold -2.0 ps at FF |
| The partitions' timing models carry the 5% derates in their setup and hold arcs, which `write_timing_model` sets aside | `partition_views_fidelity` | the top's own setup on the release_1_2 top reads -2.2 ps at SS where it read +23.7 ps |
| `make check-crossing-timing` compares the top's timing on the partitions' views with flat timing at each partition pin | `partition_views_fidelity` | 132 pins over 5 ps kinder in the top (163 on the release views) |
| The top's abstract and Liberty at SS, TT and FF for both revisions, from the flat design, in the hand-off set; `make check-top-model` holds them to flat timing | `top_handoff_views_a` | inputs within 2.3 ps, return and release outputs 13.6 and 11.6 ps high at SS |
| Bank: each gated branch's first buffer beside its clock gate, long leaves split by a copy of their driver, repair stage by Vt swaps alone | `so_bank_tree`, `so_bank_eco_tree` | routed skew at SS 52.4 ps (was 83.4), clock-pin slew at TT 41.0 ps (was 59.7), setup +5.8 ps, hold +3.0 ps, SIGNOFF PASS; B0 bank +2.4 ps, PASS |
| Top: channel leaves on feed buffers, delay stages after early clock gates, a BUFx6f at each return port on its own M7 run | `top_places_c` | port-register skew 21.4 ps at SS (was 47.6), flat hold into `adm_ready` +15.1 ps at FF; top setup +19.0 ps, `record` fails on cell area; flat setup -18.0 ps on `rel_receiver_up` from a later hub clock |
| Top repair route stops on router markers and on shorts in its finished database (bad input `make top-repair-short-case`) | `top_repair_short_case` | the stage stopped on 16 drawn shorts |
| Hub: clock balance counts a branch's lateness from its own target; the return inputs' 20 ps hold budget derived from the top's fastest arrival | `hub_return_inputs_c` | setup +6.3 ps, hold +5.8 ps by the flow's extraction; sign-off not run |
| Bank and hub layout pictures made from the release_1_2 GDS (`make partition-images`) | `release_1_2` | |

Records: `flat_reference`, `partition_views_fidelity`, `lrm_top_handoff_views`, `lrm_bank_tree_routing`, `lrm_bank_leaf_slew`, `lrm_top_tree_places`, `lrm_top_return_wire`, `lrm_top_repair_stop`, `lrm_hub_return_inputs`. Open from these runs: flat setup into the hub, the crossing comparison, the top models' output arcs and the B0 merge margin, each in `signoff/pending`, and the top's setup on the corrected views, which the next full build will judge.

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
| `make check-crossing-timing`, `make check-top-model`, `make top-handoff-views`, `make top-repair-short-case`, `make partition-images` | The top on the partitions' views against flat timing, the top's models against flat timing, the top's abstract and models, the repair route stage on a drawn short, the partitions' layout pictures |

## Sign-off status

Only SIGNOFF PASS from `signoff run` is sign-off. Every check that fails stands in `signoff/pending` with its figure and cause, and the rows of the project's own checks have keys without a colon. No row is a 'tool:' row: no fault of the command has been found.
