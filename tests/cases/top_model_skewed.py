#!/usr/bin/env python3
"""Writes top_model_skewed.lib and top_model_skewed_flat.rpt: a timing model and its flat paths that
agree everywhere but at the admit hold arc, which lies 6 ps from its flat path."""

# inputs: (interface port, clock, period, input delay, ref latency, data delay, capture latency, lib setup, lib hold)
inputs = [
    ("adm_valid", "clk", 1000, 400, 718.2, 115.1, 700.0, 20.0, 10.0),
    ("ret_em_valid", "clk", 1000, 550, 718.2, 188.0, 659.7, 18.0, 9.0),
    ("rel_credit", "clk", 1000, 400, 718.2, 90.0, 690.0, 16.0, 8.0),
    ("ahb_hsel", "hclk", 2000, 1000, 220.2, 140.0, 215.0, 22.0, 6.0),
    ("scan_in[0]", "clk", 1000, 0, 718.2, 60.0, 705.0, 25.0, 12.0),
]
outputs = [("adm_ready", "clk", 947.0), ("ret_em_credit", "clk", 1027.5), ("rel_valid", "clk", 1019.6),
           ("ahb_hresp", "hclk", 517.6), ("scan_out[0]", "clk", 1001.2)]
SHIFT = {("hold", "adm_valid"): 6.0}
rule = "-" * 59
flat = ["# Written by tests/cases/top_model_skewed.py"]
lib = []
for port, *_ in outputs:
    flat.append(f"Load: {port} 5.0000")
def row(delay, time, text):
    d = f"{delay:8.3f}" if delay is not None else " " * 8
    return f"{d} {time:8.3f} {text}"
for port, clock, period, delay, ref, data, latency, setup, hold in inputs:
    for figure in ("setup", "hold"):
        early = figure == "hold"
        arrival_port = ref + (0 if early else delay)
        arrival = arrival_port + data
        edge = 0 if early else period
        unc = 8.0 if early else -30.0
        lib_d = hold if early else -setup
        required = edge + latency + unc + lib_d
        slack = arrival - required if early else required - arrival
        flat += [f"Figure: {figure} {port}", f"Startpoint: {port} (input port clocked by {clock})",
                 f"Endpoint: u_reg/D (rising edge-triggered flip-flop clocked by {clock})",
                 f"Path Group: {clock}", f"Path Type: {'min' if early else 'max'}", "",
                 "   Delay     Time   Description", rule,
                 row(0, 0, f"  clock {clock} (rise edge)"), row(ref, ref, "  clock network delay (propagated)"),
                 row(0 if early else delay, arrival_port, "^ input external delay"),
                 row(0, arrival_port, f"^ {port} (in)"), row(data, arrival, "^ u_reg/D (DFFHQNx1_ASAP7_75t_R)"),
                 f"         {arrival:8.3f}   data arrival time", "",
                 row(edge, edge, f"  clock {clock} (rise edge)"), row(latency, edge + latency, "  clock network delay (propagated)"),
                 row(unc, edge + latency + unc, "  clock uncertainty"), row(0, edge + latency + unc, "  clock reconvergence pessimism"),
                 row(lib_d, required, f"  library {figure} time"), f"         {required:8.3f}   data required time", rule,
                 f"         {required:8.3f}   data required time", f"         {-arrival:8.3f}   data arrival time", rule,
                 f"         {slack:8.3f}   slack (MET)", ""]
for port, clock, delay in outputs:
    flat += [f"Figure: output {port}", f"Startpoint: u_reg (rising edge-triggered flip-flop clocked by {clock})",
             f"Endpoint: {port} (output port clocked by {clock})", f"Path Group: {clock}", "Path Type: max", "",
             "   Delay     Time   Description", rule, row(0, 0, f"  clock {clock} (rise edge)"),
             row(delay, delay, f"v {port} (out)"), f"         {delay:8.3f}   data arrival time", ""]
lib += ["library (top_model_skewed) {", "  comment : \"Written by tests/cases/top_model_skewed.py\";", "  time_unit : \"1ps\";", "  capacitive_load_unit (1,fF);", "  cell (lrm_top) {"]
for port, clock, period, delay, ref, data, latency, setup, hold in inputs:
    values = {"setup": data - latency + setup, "hold": latency + hold - data}
    lib += [f"    pin(\"{port}\") {{", "      direction : input;"]
    for figure in ("hold", "setup"):
        value = values[figure] + SHIFT.get((figure, port), 0.0)
        lib += ["      timing() {", f"        related_pin : \"{clock}\";", f"        timing_type : {figure}_rising;",
                "        rise_constraint(scalar) {", f"          values(\"{value:.5f}\");", "        }",
                "        fall_constraint(scalar) {", f"          values(\"{value - 3:.5f}\");", "        }", "      }"]
    lib += ["    }"]
for port, clock, delay in outputs:
    lib += [f"    pin(\"{port}\") {{", "      direction : output;", "      timing() {", f"        related_pin : \"{clock}\";",
            "        timing_type : rising_edge;", "        cell_rise(template_1) {",
            "          index_1(\"2.88000,  5.76000\");", f"          values(\"{delay - 2:.5f},{delay + 2:.5f}\");", "        }",
            "        cell_fall(template_1) {", "          index_1(\"2.88000,  5.76000\");",
            f"          values(\"{delay - 4:.5f},{delay - 1:.5f}\");", "        }", "      }", "    }"]
lib += ["  }", "}"]
folder = __file__.rsplit("/", 1)[0] if "/" in __file__ else "."
open(f"{folder}/top_model_skewed_flat.rpt", "w").write("\n".join(flat) + "\n")
open(f"{folder}/top_model_skewed.lib", "w").write("\n".join(lib) + "\n")
