# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Top-level placement](runs/img/lrm_top.png)

The design is **not signed off**. The status below says what has run and what is open.

## Targets and measured results

Figures come from the runs named beside them. None is a sign-off figure yet, and those on the partitions' placeholder views at the top are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | bank +5.3 ps placed, -74.8 ps after global route; hub -2.1 ps placed, -46.6 ps after the tree | runs/runs.csv: merge_select_after, first_route, scan_ends_repair, root_gate_enable_after |
| Merge endpoints with the 60 ps margin for the B0 change | >= 0 against the margin | +110 ps scoreboard, +20 ps write mask, placed | lrm_bank_merge_select |
| Admissions per cycle, sustained | >= 1.0 | 1.0 | bench run `test=workload` (`signoff --only bench`) |
| Releases per cycle, sustained | >= 1.0 | 1.0 | bench run `test=workload` |
| Release latency, three same-cycle returns | <= 10 cycles | 9 | bench run `test=latency` |
| Bank utilization | 52% | 52.3% after global placement | `make ci-bank-place` |
| Hub utilization | 50% | 50.0% core sizing, 52.4% placed | `make hub-place` |
| SLVT share | <= 35% | bank 20.2%, hub 14.0%, chip 17.4% (placed) | `make check-vt-share` |
| Plain channels | <= 12 um | 11.88 and 11.664 um | Top-level floorplan note, Outline |
| Static IR drop per rail | <= 3% (2.5% top, 0.5% partition) | not run | |
| Idle standard-cell power | <= 15% of full load | not run | |

## Status

Closed:
- The RTL of every level is written at full size (`ENTRIES` = 128, 24 macros), and all twelve runs of the top-level testbench pass on it, with the reference model in agreement on the traced runs.
- Each level is synthesized (bank 17,780 cells, hub 22,747, top 7,581) and placed on its derived floorplan. The bank and the hub are within 5% of the period at SS after placement.
- The four-state reset simulation, the scan shift simulation through every chain and the SLVT share check pass on the placed databases.
- The mutant bars pass at every level: 28 of 30 at the top, 26 of 30 in the bank and the hub, 15 of 20 in control logic at each (`make ci`, `signoff --only mutants`).
- The landing checks (`make ci`, about 9 minutes) run the bench and the mutants at every level, the bank's flow through global placement, the early sign-off of every level and the floorplan check, each of the project's checks being seen to fail on a stored bad input.

Open:
- Routing: the bank's detailed route stops in its macro channels (DRT-0255), the hub has not been routed on its current RTL, and the top is routed globally only, on placeholder partition views.
- Timing after the tree: the bank misses by 75 ps and the hub by 47 ps at SS; hold repair adds about one buffer per flop.
- The full `signoff run` of every level, coverage in the landing checks, flat timing, idle power, IR drop and the hand-off views.
- The B0 functional change.

RTL freeze has not been declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lrm_pkg.sv` holds the sizes and the SECDED codes |
| `tb/` | Top-level testbench (`lrm_tb.sv`) and the macro and clock-gate models |
| `model/` | Python reference model and the two Murphi protocol models |
| `flow/` | ORFS configuration, constraints by level and mode, floorplan, grid, scan and report scripts |
| `signoff/` | Sign-off configuration per level, with the locked limits |
| `doc/` | Plan, interface specification, floorplan notes, protocol models, design review record |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
| `tests/cases/` | Inputs that the project's own checks must reject |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator and Python 3. `make model` also needs Debian's `rumur`.

## Commands

The landing test is `make ci` (called by `.ci/run`). It runs `signoff run --only lock,design,bench,mutants` at every level, the bank's flow through global placement with its constraint and floorplan checks, the floorplan check on a bad input, and `signoff run --early` at every level.

| Command | What it does |
|---|---|
| `make sim TEST=workload` | One bench run; `make sim-all` runs all of them |
| `make model-check` | Bench trace against the reference model |
| `make model` | Protocol models (outside CI) |
| `make bank-place`, `make hub-place`, `make top-place` | Flow of each level to placement |
| `make bank-final`, `make hub-final` | Partition flow to GDS |
