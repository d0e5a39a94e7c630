# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Top-level placement](runs/img/lrm_top.png)

The design is **not signed off**. The status below says what has run and what is open.

## Targets and measured results

Figures come from the runs named beside them (rows of `runs/runs.csv`, records in `runs/`). The partitions' figures are from their second routed databases and full sign-off runs (runs sizing_and_grid); none is signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | bank -26.3 ps, hub -279.1 ps (routed, sign-off; the hub was -119.8 ps in the first pass); top -223.5 ps routed (sign-off; the hub's enable register); flat -262.8 ps | lrm_bank_sizing_and_grid, lrm_hub_sizing_and_grid, lrm_top_first_route, `make check-flat-timing` |
| Hold at FF, 8 ps uncertainty | >= 0 | bank +4.7 ps, hub -1.1 ps (sign-off); top -303 ps at SS on scan-in hops behind the unbuffered scan_en; flat -24.8 ps at FF | sizing_and_grid, lrm_top_first_route, `make check-flat-timing` |
| Merge endpoints with the 60 ps margin for the B0 change | >= 0 against the margin | -86.3 ps against the margin routed, -22.8 ps at global route (flow constraints) | lrm_bank sizing_and_grid |
| Admissions per cycle, sustained | >= 1.0 | 1.0 | bench run `test=workload` (`signoff --only bench`) |
| Releases per cycle, sustained | >= 1.0 | 1.0 | bench run `test=workload` |
| Release latency, three same-cycle returns | <= 10 cycles | 9 (judged by sign-off's goals check from the bench figure) | bench run `test=latency` |
| Bank utilization | 52% | 58.2% routed | `make check-utilization` on the routed bank |
| Hub utilization | 50% | 59.0% routed (miss) | `make check-utilization` on the routed hub |
| SLVT share | <= 35% | bank 16.5%, hub 12.5%, top cells 3.6%, chip 14.5% (routed databases) | `make check-vt-share` on the second partitions and the first routed top |
| Plain channels | <= 12 um | 11.88 and 11.664 um | `make check-utilization` (channels) |
| Static IR drop per rail | <= 0.5% partition, 2.5% top | bank 0.47% VDD, 0.44% VSS, hub 0.24% (M5 straps at 2.7 um; 1.00% and 0.60% before); top 4.90% VDD, 5.19% VSS against 2.5% | sizing_and_grid, lrm_top_first_route |
| Idle standard-cell power | <= 15% of full load | 9.6% (estimate: typical corner, zero-delay simulation of the final netlists of every level, typical-only memory models) | `make check-idle-power` on the routed top and second partitions |
| Coverage, lines and branches | >= 90% | 100% at every level, three written exclusions at the top | `signoff --only coverage` |

## Status

Closed:
- The RTL of every level is written at full size (`ENTRIES` = 128, 24 macros), and all twelve runs of the top-level testbench pass on it, with the reference model in agreement on the traced runs.
- The bank and the hub are routed to GDS with no detailed-route violation, with their hand-off views (LEF, Liberty at slow, typical and fast, each written in a session of its own, netlist, SPEF, SDC). Their full sign-off runs pass the bench on the synthesized and final netlists, coverage, mutants, equivalence, RTL match, structure, crossings, placement, grid, routing, power, DRC, LVS, corners, parasitics, port budgets, constraints and exceptions.
- The landing checks (`make ci`, about 13 minutes) run the bench, coverage and mutants at every level, the bank's flow through global placement, the early sign-off of every level and the floorplan check on a bad input.
- The project's own checks are written, and each is seen to fail on a stored bad input (`make check-*-fails`): four-state reset simulation, scan shift through every chain, SLVT share, utilization and channels, clock-tree report, flat timing, and idle power against the sustained run. On the final databases, utilization fails at the hub (59.0%), flat timing fails (-262.8 ps setup at SS, -24.8 ps hold at FF), and idle power (9.6%), scan shift (17,920 flops on 24 chains from the top's pins) and SLVT share (14.5% of the chip's cells) pass. The four-state reset check runs on the RTL and on the placed netlists.

Open (each miss stands in `signoff/pending` with its figure):
- Partition timing: bank setup -26.3 ps (merge paths, clock skew grows in routing), hub setup -279.1 ps (west record input buffers away from their pins, lane select, reset fan-out) and hold -1.1 ps; long nets over the slew limit at both levels; the hub's port-register skew 50.3 ps against 50.
- The top: routed in detail with 9 violations left at the hub's west edge and 331 nets on M8 (run lrm_top_first_route); its sign-off run fails slack, electrical (unbuffered scan_en), clocks, macros, routing, LVS (the same shorts) and IR.
- The B0 functional change.

RTL freeze is declared at commit 21be8a5. Its last two changes came from timing reports: the hub keeps its `wake` net so that `cg_en` meets the wake terms in the last gate before the root gate (the top missed that enable by 223.5 ps, flat timing by 262.8 ps), and each hub lane keeps an occupied flag for its select instead of a compare of its count (-63 ps at global route). Every later RTL change needs a reason from a report, a review or a failing test, and the B0 change is a patch in `eco/`, applied to a copy.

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
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` of each, and the own checks with their bad inputs (hours) |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-idle-power` | Own checks on the final databases; each has a `-fails` target on its bad input |

## Sign-off status

Only SIGNOFF PASS from `signoff run` is sign-off. Every check that fails stands in `signoff/pending` with its figure and cause, and the rows of the project's own checks have keys without a colon. No row is a 'tool:' row: no fault of the command has been found.
