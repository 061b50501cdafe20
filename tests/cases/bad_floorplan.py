#!/usr/bin/env python3
# Writes bad_floorplan.def, a placed block that breaks one rule of each kind
# that check_floorplan.py holds, the spare cell and clock detour rules among them.
# bad_floorplan.expect lists the checks that must fail on it.

import pathlib

CORE_FLOPS = ["u_fill.a_reg", "u_regs.u_request_sync.stage_reg", "u_regs.u_request_sync.q_reg",
              "u_mix.b_reg"] + ["u_despread.c%d_reg" % k for k in range(2, 7)]
REGISTER_FLOP = "u_front.hold_reg"
STAGE_1 = "u_regs.u_request_sync.stage_reg"
STAGE_2 = "u_regs.u_request_sync.q_reg"

# fb bank 0 is turned R180, and chip Q faces the south edge of the core
MACROS = [
    ("u_fb.bank\\[0\\].u_mem.u_macro", "1P_512x64", 10080, 1332000, "S"),
    ("u_fb.bank\\[1\\].u_mem.u_macro", "1P_512x64", 10080, 769680, "FS"),
    ("u_fb.bank\\[2\\].u_mem.u_macro", "1P_512x64", 10080, 570780, "N"),
    ("u_fb.bank\\[3\\].u_mem.u_macro", "1P_512x64", 10080, 11340, "FS"),
    ("u_cube.bank\\[0\\].u_mem.u_macro", "1P_512x64", 1646400, 1332000, "N"),
    ("u_cube.bank\\[1\\].u_mem.u_macro", "1P_512x64", 1646400, 769680, "FS"),
    ("u_cube.bank\\[2\\].u_mem.u_macro", "1P_512x64", 1646400, 570780, "N"),
    ("u_cube.bank\\[3\\].u_mem.u_macro", "1P_512x64", 1646400, 11340, "FS"),
    ("u_chip.i_mem.u_macro", "2P_256x32", 868800, 1386370, "N"),
    ("u_chip.q_mem.u_macro", "2P_256x32", 868800, 11340, "N"),
]

# rpt_valid sits on the west edge and scan_en on TopMetal2
PINS = [("clk_core", "INPUT", "Metal3", 0, 1100000), ("clk_reg", "INPUT", "Metal3", 2441280, 400000),
        ("rpt_valid", "OUTPUT", "Metal3", 0, 1150000), ("scan_en", "INPUT", "TopMetal2", 830000, 0),
        ("test_mode", "INPUT", "Metal2", 835000, 0)]
for index in range(8):
    PINS.append(("scan_in[%d]" % index, "INPUT", "Metal2", 820000 + 1920 * index, 0))
    PINS.append(("scan_out[%d]" % index, "OUTPUT", "Metal2", 840000 + 1920 * index, 0))

# chain 0 ends on the first stage of the request synchronizer, whose second
# stage lies in chain 1, chain 7 holds a clk_core flop, and scan_out[2] has no
# gate on test_mode
GATED = [0, 1, 3, 4, 5, 6, 7]
NETS = [
    ("clk_core", [("PIN", "clk_core")] + [(flop, "CLK") for flop in CORE_FLOPS]),
    ("clk_reg", [("PIN", "clk_reg"), (REGISTER_FLOP, "CLK")]),
    ("scan_in[0]", [("PIN", "scan_in[0]"), ("u_fill.a_reg", "SCD")]),
    ("chain_0", [("u_fill.a_reg", "Q"), (STAGE_1, "SCD")]),
    ("request_meta", [(STAGE_1, "Q"), (STAGE_2, "D"), ("scan_out_gate_0", "A")]),
    ("request_held", [(REGISTER_FLOP, "Q"), (STAGE_1, "D"), ("u_mix.b_reg", "SCD")]),
    ("scan_in[1]", [("PIN", "scan_in[1]"), (STAGE_2, "SCD")]),
    ("request_sync", [(STAGE_2, "Q"), ("scan_out_gate_1", "A")]),
    ("scan_in[7]", [("PIN", "scan_in[7]"), (REGISTER_FLOP, "SCD")]),
    ("chain_7", [("u_mix.b_reg", "Q"), ("scan_out_gate_7", "A")]),
    ("scan_en", [("PIN", "scan_en")]),
    ("rpt_valid", [("PIN", "rpt_valid")]),
]
for index in range(2, 7):
    NETS.append(("scan_in[%d]" % index, [("PIN", "scan_in[%d]" % index),
                                          ("u_despread.c%d_reg" % index, "SCD")]))
    end = ("scan_out_gate_%d" % index, "A") if index in GATED else ("PIN", "scan_out[%d]" % index)
    NETS.append(("chain_%d" % index, [("u_despread.c%d_reg" % index, "Q"), end]))
NETS.append(("test_mode", [("PIN", "test_mode")] + [("scan_out_gate_%d" % index, "B") for index in GATED]))
for index in GATED:
    NETS.append(("scan_out_gated_%d" % index, [("scan_out_gate_%d" % index, "X"),
                                                ("PIN", "scan_out[%d]" % index)]))

# two spare clusters in the rows above the design cells, each with its tie
# nets of eight inputs: spare_r00c00 lacks its xor2, and spare_r00c01 drives
# rpt_valid from a nand2, takes an inverter input from a tie net of
# spare_r00c00, which then has nine loads, and clocks its flop from clk_core.
# u_mix.b_reg lies beyond the reach of both. The spare flops keep Q open, so
# the chains fail for their own faults alone.
SPARE_KINDS = [("inv_2", 2, "A", 1920), ("buf_2", 1, "A", 2400), ("nand2_1", 2, "A B", 1920),
               ("nor2_1", 2, "A B", 1920), ("a21oi_1", 1, "A1 A2 B1", 2400),
               ("o21ai_1", 1, "A1 A2 B1", 2400), ("mux2_1", 1, "A0 A1 S", 4800),
               ("xor2_1", 1, "A B", 3840), ("sdfrbpq_1", 1, "CLK D RESET_B SCD SCE", 16800)]
SPARE_TIES = 4
TIE_FANOUT = 8
SPARE_CLUSTERS = [("spare_r00c00", 1009260, "N"), ("spare_r00c01", 1013040, "FS")]
SPARE_MISSING = "spare_r00c00_xor2_1_0"
SPARE_MOVED = [("spare_r00c01_inv_2_0", "A", "spare_r00c00_low_0"),
               ("spare_r00c01_sdfrbpq_1_0", "CLK", "clk_core"),
               ("spare_r00c01_nand2_1_0", "Y", "rpt_valid")]
SPARES = []
for cluster, y, orient in SPARE_CLUSTERS:
    x = 900000
    inputs = []
    members = [("tielo_%d" % index, "tielo", "", 1920) for index in range(SPARE_TIES)]
    for kind, count, pins, width in SPARE_KINDS:
        members += [("%s_%d" % (kind, index), kind, pins, width) for index in range(count)]
    for member, kind, pins, width in members:
        name = "%s_%s" % (cluster, member)
        if name == SPARE_MISSING:
            continue
        SPARES.append((name, "sg13g2_" + kind, x, y, orient))
        x += width
        inputs += [(name, pin) for pin in pins.split()]
    moved = [(owner, pin) for owner, pin, _ in SPARE_MOVED]
    inputs = [terminal for terminal in inputs if terminal not in moved]
    for index in range(SPARE_TIES):
        NETS.append(("%s_low_%d" % (cluster, index), [("%s_tielo_%d" % (cluster, index), "L_LO")]
                     + inputs[index * TIE_FANOUT:(index + 1) * TIE_FANOUT]))
for owner, pin, net in SPARE_MOVED:
    dict(NETS)[net].append((owner, pin))


# the fill's unit gate sits in frame buffer channel B and clocks a register in
# channel A, which its wire can reach only round the macro column
DETOUR_GATE = "u_fill_gate.u_cell"
DETOUR_FLOP = "u_fill.beat_reg"
NETS[0][1].append((DETOUR_GATE, "CLK"))
NETS.append(("u_fill_gate_clock", [(DETOUR_GATE, "GCLK"), (DETOUR_FLOP, "CLK")]))


def main():
    lines = ["# written by bad_floorplan.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN grillet ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2441280 1534680 ) ;",
             "ROW ROW_0 CoreSite 10080 1001700 N DO 5044 BY 1 STEP 480 0 ;",
             "ROW ROW_1 CoreSite 10080 1005480 FS DO 5044 BY 1 STEP 480 0 ;",
             "ROW ROW_2 CoreSite 10080 1009260 N DO 5044 BY 1 STEP 480 0 ;",
             "ROW ROW_3 CoreSite 10080 1013040 FS DO 5044 BY 1 STEP 480 0 ;"]

    cells = CORE_FLOPS + [REGISTER_FLOP]
    lines.append("COMPONENTS %d ;" % (len(MACROS) + len(cells) + len(GATED) + len(SPARES) + 2))
    for name, kind, x, y, orient in MACROS:
        lines.append("    - %s RM_IHPSG13_%s_c2_bm_bist + FIXED ( %d %d ) %s ;" % (name, kind, x, y, orient))
    for index, name in enumerate(cells):
        # u_mix.b_reg lies within the keep-out of chip I
        x, y = 900000 + index * 20160, 1375020 if name == "u_mix.b_reg" else 1001700
        lines.append("    - %s sg13g2_sdfrbpq_1 + PLACED ( %d %d ) N ;" % (name, x, y))
    for index in GATED:
        lines.append("    - scan_out_gate_%d sg13g2_and2_1 + PLACED ( %d 1005480 ) FS ;" % (index, 900000 + index * 20160))
    for name, master, x, y, orient in SPARES:
        lines.append("    - %s %s + PLACED ( %d %d ) %s ;" % (name, master, x, y, orient))
    lines.append("    - %s sg13g2_slgcp_1 + PLACED ( 300000 400000 ) N ;" % DETOUR_GATE)
    lines.append("    - %s sg13g2_sdfrbpq_1 + PLACED ( 300000 1001700 ) N ;" % DETOUR_FLOP)
    lines.append("END COMPONENTS")

    lines.append("PINS %d ;" % (len(PINS) + 2))
    for name, direction, layer, x, y in PINS:
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT")
        lines.append("        + LAYER %s ( -100 -100 ) ( 100 100 )" % layer)
        lines.append("        + PLACED ( %d %d ) N ;" % (x, y))
    for net, use, x in (("VDD", "POWER", 35280), ("VSS", "GROUND", 85680)):
        lines.append("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s" % (net, net, use))
        lines.append("      + PORT")
        lines.append("        + LAYER TopMetal1 ( -1100 -700000 ) ( 1100 700000 )")
        lines.append("        + FIXED ( %d 767340 ) N ;" % x)
    lines.append("END PINS")

    lines.append("NETS %d ;" % len(NETS))
    for name, terminals in NETS:
        use = "CLOCK" if name.startswith("clk") else "SIGNAL"
        lines.append("    - %s %s + USE %s ;" % (name, " ".join("( %s %s )" % t for t in terminals), use))
    lines.append("END NETS")
    lines.append("END DESIGN")

    path = pathlib.Path(__file__).with_name("bad_floorplan.def")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
