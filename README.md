# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Top-level placement](runs/img/lrm_top.png)

The design is **not signed off**. The status below says what has run and what is open.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | see Status | runs/runs.csv |
| Admissions per cycle (sustained run) | 1.0 | 1.0 | `signoff --only bench`, run `test=workload` |
| Releases per cycle (sustained run) | 1.0 | 1.0 | `signoff --only bench`, run `test=workload` |
| Release latency, three same-cycle returns | at most 10 cycles | 9 | `signoff --only bench`, run `test=latency` |
| Bank utilization | 52% | 52.3% after global placement | `make ci-bank-place` |
| Hub utilization | 50% | 50.0% core sizing | `make hub-floorplan` |
| SLVT share | at most 35% | see Status | flow cell reports |
| Static IR drop per rail | at most 3% (2.5% top, 0.5% partition) | not run | |
| Idle standard-cell power | at most 15% of full load | not run | |

## Status

Closed:
- The RTL of every level is written at full size (`ENTRIES` = 128, 24 macros), and the top-level testbench passes all its runs on it.
- Each level is synthesized and placed on its derived floorplan. The landing checks (`make ci`) run the bench at every level, the bank's flow through global placement, the early sign-off of every level and the floorplan check.

Open:
- Placed and routed timing at the partitions, the top's detailed route, and the full `signoff run` at every level.
- Mutant bars at every level, the sign-off items and the project's own scripts (flat timing, scan shift simulation, four-state reset simulation, SLVT share, idle power, latency) that the first full pass runs.
- The B0 functional change.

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

The landing test is `make ci` (called by `.ci/run`). It runs `signoff run --only lock,design,bench` at every level, the bank's flow through global placement with its constraint and floorplan checks, the floorplan check on a bad input, and `signoff run --early` at every level.

| Command | What it does |
|---|---|
| `make sim TEST=workload` | One bench run; `make sim-all` runs all of them |
| `make model-check` | Bench trace against the reference model |
| `make model` | Protocol models (outside CI) |
| `make bank-place`, `make hub-place`, `make top-place` | Flow of each level to placement |
| `make bank-final`, `make hub-final` | Partition flow to GDS |
