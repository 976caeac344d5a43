"""Own checks of the release: each passes on a good input and fails on a bad one.

Run with pytest from the project's root (CI does).
"""
import json
import os
import shutil
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def gds(stamp, xy=(0, 0)):
    """A small GDS stream with one structure and one boundary, dated stamp."""
    dates = struct.pack(">12h", *([stamp] * 12))
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),          # HEADER
        record(0x0102, dates),                           # BGNLIB
        record(0x0206, b"LIB\0"),                        # LIBNAME
        record(0x0502, dates),                           # BGNSTR
        record(0x0606, b"TOP\0"),                        # STRNAME
        record(0x0800),                                  # BOUNDARY
        record(0x0D02, struct.pack(">h", 1)),            # LAYER
        record(0x1003, struct.pack(">10i", xy[0], xy[1], 10, 0, 10, 10, 0, 10, xy[0], xy[1])),  # XY
        record(0x1100),                                  # ENDEL
        record(0x0700),                                  # ENDSTR
        record(0x0400),                                  # ENDLIB
    ])


def compare(tmp_path, first, second):
    a = tmp_path / "a.gds"
    b = tmp_path / "b.gds"
    a.write_bytes(first)
    b.write_bytes(second)
    return subprocess.run([sys.executable, str(ROOT / "scripts/compare_gds.py"), str(a), str(b)],
                          capture_output=True, text=True)


def test_gds_same_but_for_time_stamps(tmp_path):
    result = compare(tmp_path, gds(1), gds(2))
    assert result.returncode == 0, result.stdout
    assert "2 time stamps left out" in result.stdout


def test_gds_shape_moved(tmp_path):
    result = compare(tmp_path, gds(1), gds(1, xy=(0, 1)))
    assert result.returncode == 1
    assert "differs" in result.stdout


def test_gds_cut_off(tmp_path):
    result = compare(tmp_path, gds(1), gds(1)[:-4])
    assert result.returncode == 2


def run_variants(folder):
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_design_variants.py")], cwd=folder,
                          capture_output=True, text=True)


def copy_designs(tmp_path):
    for name in ("design.json", "design_base.json", "design_1200.json", "design_m16.json", "design_b0.json"):
        shutil.copy(ROOT / name, tmp_path / name)


def test_design_variants_pass(tmp_path):
    copy_designs(tmp_path)
    result = run_variants(tmp_path)
    assert result.returncode == 0, result.stdout


def test_design_variant_drift_fails(tmp_path):
    copy_designs(tmp_path)
    grade = json.loads((tmp_path / "design_1200.json").read_text())
    grade["bench"]["seconds"] += 1
    (tmp_path / "design_1200.json").write_text(json.dumps(grade))
    result = run_variants(tmp_path)
    assert result.returncode == 1
    assert "design_1200.json: differs" in result.stdout


def test_derivative_drift_fails(tmp_path):
    copy_designs(tmp_path)
    derivative = json.loads((tmp_path / "design_m16.json").read_text())
    derivative["files"].append("rtl/extra.sv")
    (tmp_path / "design_m16.json").write_text(json.dumps(derivative))
    result = run_variants(tmp_path)
    assert result.returncode == 1
    assert "design_m16.json: differs" in result.stdout


def test_b0_drift_fails(tmp_path):
    copy_designs(tmp_path)
    revision = json.loads((tmp_path / "design_b0.json").read_text())
    revision["bench"]["plusargs"].pop()
    (tmp_path / "design_b0.json").write_text(json.dumps(revision))
    result = run_variants(tmp_path)
    assert result.returncode == 1
    assert "design_b0.json: differs" in result.stdout


def test_design_variant_missing_fails(tmp_path):
    copy_designs(tmp_path)
    (tmp_path / "design_base.json").unlink()
    assert run_variants(tmp_path).returncode == 1


def gated_netlist(macros=2, tie_enable=None, share=None, unbuffered=None, scan_from=None):
    """A flat netlist of small macros, each clocked through a gate of its own and one buffer.
    The enable register drives QN, an inverter and a hold delay to ce_in, and a buffer to ENA."""
    ports = "clk, rst_n, scan_en, scan_in, scan_out"
    lines = [f"/* gated SRAM clocks */\nmodule echidna_me ({ports});", "  input clk;", "  input rst_n;",
             "  input scan_en;", "  input [1:0] scan_in;", "  output [1:0] scan_out;", "  wire clock_root;",
             "  wire scan_root;", "  assign scan_out[0] = scan_in[1];", "  assign scan_out[1] = scan_in[0];",
             "  HB1xp67_ASAP7_75t_R clkbuf_delay0 (.A(clk), .Y(clknet_delay0));",
             "  BUFx12_ASAP7_75t_R clkbuf_0_clk (.A(clknet_delay0), .Y(clock_root));",
             "  BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en), .Y(scan_root));"]
    for macro in range(macros):
        bank = f"\\u_window_prev.g_bank[{macro}].u_bank"
        lines += [
            f"  SDFHx1_ASAP7_75t_R \\u_window_prev.bank_ce[{macro}]$_DFF_P_  (.CLK(clock_root), "
            f".D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(ce_register_{macro}));",
            f"  INVx1_ASAP7_75t_R ce_inverter_{macro} (.A(ce_register_{macro}), .Y({bank}._010_ ));",
            f"  wire {bank}.ce_alias ;",
            f"  assign {bank}.ce_alias  = {bank}._010_ ;",
            f"  HB1xp67_ASAP7_75t_R hold_{macro} (.A({bank}.ce_alias ), .Y(ce_{macro}));",
            f"  BUFx2_ASAP7_75t_R enable_buffer_{macro} (.A({bank}._010_ ), .Y(enable_{macro}));",
        ]
        enable = "1'b1" if tie_enable == macro else f"enable_{macro}"
        scan = scan_from if scan_from is not None and macro == 0 else "scan_root"
        if share != macro:
            lines.append(f"  ICGx1_ASAP7_75t_R {bank}.g_clock_gate.u_clock_gate.u_icg  (.CLK(clock_root), "
                         f".ENA({enable}), .SE({scan}), .GCLK(gated_{macro}));")
        if unbuffered == macro:
            clock = f"gated_{macro}"
        else:
            source = "gated_0" if share == macro else f"gated_{macro}"
            lines.append(f"  BUFx4_ASAP7_75t_R sram_clock_buffer{macro} (.A({source}), .Y(sram_clock{macro}));")
            clock = f"sram_clock{macro}"
        lines.append(f"  fakeram_256x128 {bank}.u_macro  (.rd_out({{read_{macro}[1], read_{macro}[0]}}), "
                     f".wd_in(2'b00), .addr_in({{1'b0, 1'b1}}), .we_in(1'b0), .ce_in(ce_{macro}), "
                     f".clk({clock}));")
        lines.append(f"  TAPCELL_ASAP7_75t_R TAP_{macro} ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def check_gate(tmp_path, text, *options):
    netlist = tmp_path / "final.v"
    netlist.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_sram_clock_gate.py"), str(netlist),
                           "--macros", "2", "--result", str(tmp_path / "result.txt"), *options],
                          capture_output=True, text=True)


def test_sram_clock_gate_pass(tmp_path):
    result = check_gate(tmp_path, gated_netlist())
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "result.txt").read_text().startswith("PASS sram_clock_gate 2 macros")
    assert "u_window_prev.bank_ce[1]$_DFF_P_.QN, 1 inverter" in result.stdout


def test_sram_clock_gate_enable_tied(tmp_path):
    result = check_gate(tmp_path, gated_netlist(tie_enable=1))
    assert result.returncode == 1
    assert "ENA comes from constant 1'b1" in result.stdout


def test_sram_clock_gate_enable_from_tie_cell(tmp_path):
    text = gated_netlist(tie_enable=0).replace(".ENA(1'b1)", ".ENA(tie_high)").replace(
        "endmodule", "  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));\nendmodule")
    result = check_gate(tmp_path, text)
    assert result.returncode == 1
    assert "ENA comes from tie.H (TIEHIx1_ASAP7_75t_R)" in result.stdout


def test_sram_clock_gate_enable_from_other_register(tmp_path):
    text = gated_netlist().replace("enable_buffer_1 (.A(\\u_window_prev.g_bank[1].u_bank._010_ )",
                                   "enable_buffer_1 (.A(\\u_window_prev.g_bank[0].u_bank._010_ )")
    result = check_gate(tmp_path, text)
    assert result.returncode == 1
    assert "ENA comes from u_window_prev.bank_ce[0]$_DFF_P_.QN" in result.stdout


def test_sram_clock_gate_shared(tmp_path):
    result = check_gate(tmp_path, gated_netlist(share=1))
    assert result.returncode == 1
    assert "has 2 loads" in result.stdout


def test_sram_clock_gate_missing_buffer(tmp_path):
    result = check_gate(tmp_path, gated_netlist(unbuffered=0))
    assert result.returncode == 1
    assert "no clock buffer: clk net gated_0 is driven by" in result.stdout


def test_sram_clock_gate_scan_enable_elsewhere(tmp_path):
    result = check_gate(tmp_path, gated_netlist(scan_from="rst_n"))
    assert result.returncode == 1
    assert "SE comes from port rst_n" in result.stdout


def test_sram_clock_gate_clock_elsewhere(tmp_path):
    text = gated_netlist().replace("u_icg  (.CLK(clock_root)", "u_icg  (.CLK(rst_n)", 1)
    result = check_gate(tmp_path, text)
    assert result.returncode == 1
    assert "CLK comes from port rst_n" in result.stdout


def test_sram_clock_gate_macro_count(tmp_path):
    result = check_gate(tmp_path, gated_netlist(macros=3))
    assert result.returncode == 2
    assert "3 fakeram instances" in (tmp_path / "result.txt").read_text()


def test_sram_clock_gate_unknown_cell(tmp_path):
    text = gated_netlist().replace("BUFx4_ASAP7_75t_R sram_clock_buffer0", "CLKBUF sram_clock_buffer0")
    assert check_gate(tmp_path, text).returncode == 2


def test_sram_clock_gate_unparsed_statement(tmp_path):
    text = gated_netlist().replace("assign scan_out[0] = scan_in[1];", "assign scan_out[0] = ~scan_in[1];")
    result = check_gate(tmp_path, text)
    assert result.returncode == 2
    assert (tmp_path / "result.txt").read_text().startswith("FAIL sram_clock_gate cannot read")


def test_sram_clock_gate_missing_netlist(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_sram_clock_gate.py"),
                             str(tmp_path / "none.v")], capture_output=True, text=True)
    assert result.returncode == 2


def activity_file(gated=(True, True), enabled=(0.470833, 0.0289431), drop=None, extra=""):
    """Activity of a short run at 1 GHz: a gated macro's clock toggles twice per enabled cycle."""
    lines = ['set "::so::activity(clk)" {2e+09 0.499994}', 'set "::so::activity(scan_en)" {0 0}']
    for macro, duty in enumerate(enabled):
        name = f"u_window_prev.g_bank\\[{macro}\\].u_bank.u_macro"
        toggles = 2e9 * duty if gated[macro] else 2e9
        entries = {"ce_in": f"{{4.8e+08 {duty:.6g}}}", "clk": f"{{{toggles:.6g} 0.25}}",
                   "rd_out\\[0\\]": "{1.2e+08 0.5}"}
        for pin, figures in entries.items():
            if (macro, pin) != drop:
                lines.append(f'set "::so::activity({name}.{pin})" {figures}')
    lines.append(extra)
    lines += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
              "    foreach object $objects {",
              "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
              "    }", "}"]
    return "\n".join(lines) + "\n"


def check_edges(tmp_path, text):
    activity = tmp_path / "activity.tcl"
    activity.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_sram_clock_edges.py"), str(activity),
                           "--macros", "2", "--result", str(tmp_path / "result.txt")],
                          capture_output=True, text=True)


def test_sram_clock_edges_pass(tmp_path):
    result = check_edges(tmp_path, activity_file())
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "result.txt").read_text().startswith("PASS sram_clock_edges 2 macros")


def test_sram_clock_edges_ungated(tmp_path):
    result = check_edges(tmp_path, activity_file(gated=(True, False)))
    assert result.returncode == 1
    assert "u_window_prev.g_bank[1].u_bank.u_macro edges a cycle 1," in result.stdout


def test_sram_clock_edges_missing_enable(tmp_path):
    result = check_edges(tmp_path, activity_file(drop=(0, "ce_in")))
    assert result.returncode == 2
    assert "has no ce_in" in (tmp_path / "result.txt").read_text()


def test_sram_clock_edges_unparsed_line(tmp_path):
    result = check_edges(tmp_path, activity_file(extra='set "::so::activity(vout_tvalid)" {4.8e+07}'))
    assert result.returncode == 2
    assert "cannot parse" in (tmp_path / "result.txt").read_text()


def test_sram_clock_edges_macro_count(tmp_path):
    result = check_edges(tmp_path, activity_file(gated=(True, True, True), enabled=(0.5, 0.5, 0.5)))
    assert result.returncode == 2


# Routed lead offsets of revision B0's SRAMs
MACRO_NAMES = ([f"u_vector_store.g_macro[{index}].u_sram.u_macro" for index in range(4)]
               + [f"u_window_{frame}.g_bank[{bank}].u_bank.u_macro" for frame in ("next", "prev") for bank in range(8)])


def tap_report(leads):
    lines = ["macro tap_net buffer drivers tap_driver distance_um sram_clk lead"]
    for name, lead in leads.items():
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"{escaped} clknet_3_1__f_clk BUFx4_ASAP7_75t_L 440.0 262.4 50.0 {440.0 - lead:.1f} {lead:.1f}")
    return "\n".join(lines) + "\n"


def routed_report(leads):
    lines = ["# Clock arrival at slow on final, max rise, ps", "", "macro clock drivers lead slew"]
    for name, lead in leads.items():
        lines.append(f"{name} {450.0 - lead:.1f} 450.0 {lead:.1f} 40.0")
    return "\n".join(lines + ["", "# Top of the tree"]) + "\n"


def lead_offsets(tmp_path, taps, routed):
    (tmp_path / "taps.txt").write_text(taps)
    (tmp_path / "routed.rpt").write_text(routed)
    return subprocess.run([sys.executable, str(ROOT / "scripts/lead_offsets.py"), "--taps", str(tmp_path / "taps.txt"),
                           "--routed", str(tmp_path / "routed.rpt"), "--out", str(tmp_path / "offsets.txt")],
                          capture_output=True, text=True)


def test_lead_offsets_pass(tmp_path):
    tree = {name: 70.0 for name in MACRO_NAMES}
    routed = {name: 70.0 + index for index, name in enumerate(MACRO_NAMES)}
    result = lead_offsets(tmp_path, tap_report(tree), routed_report(routed))
    assert result.returncode == 0, result.stdout
    lines = [line for line in (tmp_path / "offsets.txt").read_text().splitlines() if not line.startswith("#")]
    assert len(lines) == 20
    assert "u_window_prev.g_bank[7].u_bank.u_macro 19.0" in lines


def test_lead_offsets_missing_macro(tmp_path):
    tree = {name: 70.0 for name in MACRO_NAMES}
    routed = {name: 80.0 for name in MACRO_NAMES[1:]}
    result = lead_offsets(tmp_path, tap_report(tree), routed_report(routed))
    assert result.returncode == 1
    assert "FAIL lead_offsets" in result.stdout


def test_lead_offsets_unparsed_line(tmp_path):
    tree = {name: 70.0 for name in MACRO_NAMES}
    routed = routed_report(tree).replace("40.0\n", "40.0 extra\n", 1)
    result = lead_offsets(tmp_path, tap_report(tree), routed)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


# Clock gate cell named by the layout's settings
def test_sram_clock_gate_named_cell(tmp_path):
    result = check_gate(tmp_path, gated_netlist(), "--gate-cell", "ICGx1_ASAP7_75t_R")
    assert result.returncode == 0, result.stdout
    assert "(ICGx1_ASAP7_75t_R) through one buffer" in (tmp_path / "result.txt").read_text()


def test_sram_clock_gate_other_cell(tmp_path):
    text = gated_netlist().replace("ICGx1_ASAP7_75t_R", "ICGx4_ASAP7_75t_L", 1)
    result = check_gate(tmp_path, text, "--gate-cell", "ICGx1_ASAP7_75t_R")
    assert result.returncode == 1
    assert "1 of 2 macros" in (tmp_path / "result.txt").read_text()
    assert "u_clock_gate.u_icg is ICGx4_ASAP7_75t_L, not ICGx1_ASAP7_75t_R" in result.stdout


def test_sram_clock_gate_netlist_cell_against_b0(tmp_path):
    result = check_gate(tmp_path, gated_netlist(), "--gate-cell", "ICGx4_ASAP7_75t_L")
    assert result.returncode == 1
    assert "2 of 2 macros" in (tmp_path / "result.txt").read_text()


def test_sram_clock_gate_fault_with_named_cell(tmp_path):
    result = check_gate(tmp_path, gated_netlist(share=1), "--gate-cell", "ICGx1_ASAP7_75t_R")
    assert result.returncode == 1
    assert "has 2 loads" in result.stdout


def layout_settings(layout, environment=None):
    """The gate cell, lead band and list of misses that make takes for a layout."""
    show = 'show-settings: ; @echo "$(GATE_CELL)|$(LEADS_BAND)|$(LEADS_MISSES)"'
    result = subprocess.run(["make", "--no-print-directory", f"LAYOUT={layout}", "--eval", show, "show-settings"],
                            cwd=ROOT, capture_output=True, text=True, env={**os.environ, **(environment or {})})
    assert result.returncode == 0, result.stderr
    return result.stdout.strip().split("|")


def test_layout_settings_of_b0_and_derivative():
    assert layout_settings("b0") == ["ICGx4_ASAP7_75t_L", "15", "flow/sram_lead_misses_b0.txt"]
    assert layout_settings("m16") == ["ICGx4_ASAP7_75t_L", "15", "flow/sram_lead_misses_m16.txt"]
    assert layout_settings("1200") == ["ICGx1_ASAP7_75t_R", "", ""]


def test_b0_settings_do_not_leak_to_derivative():
    # A make for B0 exports its settings to any make that it calls for another layout
    leaked = {"SRAM_GATE_CELL": "ICGx4_ASAP7_75t_L", "SRAM_LEAD_BAND": "15",
              "SRAM_LEAD_MISSES": "flow/sram_lead_misses_b0.txt"}
    assert layout_settings("m16", leaked)[2] == "flow/sram_lead_misses_m16.txt"
    assert layout_settings("1200", leaked) == ["ICGx1_ASAP7_75t_R", "", ""]


# Routed SRAM leads at SS against the band and the layout's accepted misses
LEAD_REPORTS = ROOT / "tests/reports"


def with_leads(text, change):
    """A clock report with some macros' leads changed; change maps a macro and its lead to the new lead."""
    lines = []
    section = False
    for line in text.splitlines():
        fields = line.split()
        if fields == ["macro", "clock", "drivers", "lead", "slew"]:
            section = True
        elif section and not fields:
            section = False
        elif section:
            lead = change(fields[0], float(fields[3]))
            if lead is None:
                continue
            drivers = float(fields[2])
            line = f"{fields[0]:<48} {drivers - lead:8.1f} {drivers:10.1f} {lead:8.1f} {float(fields[4]):8.1f}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def check_leads(tmp_path, text, layout, *options, band=15.0):
    report = tmp_path / "clock_final_slow.rpt"
    report.write_text(text)
    command = [sys.executable, str(ROOT / "scripts/check_sram_leads.py"), str(report), "--layout", layout,
               "--aim", "70", "--result", str(tmp_path / "result.txt"), "--table", str(tmp_path / "leads.rpt")]
    if band is not None:
        command += ["--band", str(band), "--misses", str(ROOT / f"flow/sram_lead_misses_{layout}.txt")]
    return subprocess.run(command + list(options), capture_output=True, text=True)


def b0_report():
    return (LEAD_REPORTS / "clock_final_slow_b0.rpt").read_text()


def m16_report():
    return (LEAD_REPORTS / "clock_final_slow_m16.rpt").read_text()


VECTOR_STORE_3 = "u_vector_store.g_macro[3].u_sram.u_macro"


def test_sram_leads_b0_passes(tmp_path):
    result = check_leads(tmp_path, b0_report(), "b0")
    assert result.returncode == 0, result.stdout
    assert "1 accepted miss as listed" in (tmp_path / "result.txt").read_text()
    assert f"{VECTOR_STORE_3}" in (tmp_path / "leads.rpt").read_text()


def test_sram_leads_b0_report_with_derivative_list(tmp_path):
    result = check_leads(tmp_path, b0_report(), "m16")
    assert result.returncode == 1
    assert f"1 of 20 macros outside 70 ps within 15 ps, worst {VECTOR_STORE_3} at 51.0 ps" in result.stdout


def test_sram_leads_b0_list_refused_for_derivative(tmp_path):
    result = check_leads(tmp_path, b0_report(), "m16", "--misses", str(ROOT / "flow/sram_lead_misses_b0.txt"))
    assert result.returncode == 2
    assert "is the list of layout b0, not of m16" in (tmp_path / "result.txt").read_text()


@pytest.mark.parametrize("macro, lead", [(VECTOR_STORE_3, 51.0), ("u_window_next.g_bank[2].u_bank.u_macro", 85.1)])
def test_sram_leads_forced_out_on_derivative(tmp_path, macro, lead):
    assert check_leads(tmp_path, m16_report(), "m16").returncode == 0
    forced = with_leads(m16_report(), lambda name, old: lead if name == macro else old)
    result = check_leads(tmp_path, forced, "m16")
    assert result.returncode == 1
    assert f"worst {macro} at {lead:.1f} ps, outside the band and not listed" in result.stdout
    assert check_leads(tmp_path, b0_report(), "b0").returncode == 0


@pytest.mark.parametrize("lead, status", [(49.5, 1), (52.0, 0), (89.5, 1), (88.0, 0)])
def test_sram_leads_against_listed_figure(tmp_path, lead, status):
    report = with_leads(b0_report(), lambda name, old: lead if name == VECTOR_STORE_3 else old)
    result = check_leads(tmp_path, report, "b0")
    assert result.returncode == status, result.stdout
    if status:
        assert "further from 70 ps than its listed 51.0" in result.stdout


def test_sram_leads_listed_back_in_band(tmp_path):
    report = with_leads(b0_report(), lambda name, old: 60.0 if name == VECTOR_STORE_3 else old)
    result = check_leads(tmp_path, report, "b0")
    assert result.returncode == 0, result.stdout
    assert "1 listed now inside the band" in (tmp_path / "result.txt").read_text()
    assert "listed but now inside the band" in (tmp_path / "leads.rpt").read_text()


def test_sram_leads_stale_offsets(tmp_path):
    result = check_leads(tmp_path, with_leads(b0_report(), lambda name, old: old + 25.0), "b0")
    assert result.returncode == 1
    assert ("FAIL sram_leads layout b0: 18 of 20 macros outside 70 ps within 15 ps, "
            "worst u_window_next.g_bank[2].u_bank.u_macro at 108.4 ps") in (tmp_path / "result.txt").read_text()


def test_sram_leads_report_only(tmp_path):
    result = check_leads(tmp_path, with_leads(b0_report(), lambda name, old: old + 25.0), "base", band=None)
    assert result.returncode == 0, result.stdout
    assert "reported only" in (tmp_path / "result.txt").read_text()


def test_sram_leads_band_required(tmp_path):
    result = check_leads(tmp_path, m16_report(), "m16", "--require-band", band=None)
    assert result.returncode == 2
    assert "no band is given" in (tmp_path / "result.txt").read_text()


def test_sram_leads_band_without_list(tmp_path):
    report = tmp_path / "clock_final_slow.rpt"
    report.write_text(m16_report())
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_sram_leads.py"), str(report),
                             "--layout", "m16", "--aim", "70", "--band", "15"], capture_output=True, text=True)
    assert result.returncode == 2
    assert "without the layout's list of accepted misses" in result.stdout


def test_sram_leads_missing_report(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_sram_leads.py"), str(tmp_path / "none.rpt"),
                             "--layout", "b0", "--aim", "70", "--result", str(tmp_path / "result.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 2
    assert (tmp_path / "result.txt").read_text().startswith("FAIL sram_leads")


def test_sram_leads_missing_section(tmp_path):
    text = b0_report().replace("macro                                               clock    drivers     lead     slew",
                               "")
    result = check_leads(tmp_path, text, "b0")
    assert result.returncode == 2
    assert "no table headed" in (tmp_path / "result.txt").read_text()


def test_sram_leads_unparsed_line(tmp_path):
    text = b0_report().replace(" 33.1\n", " 33.1 extra\n", 1)
    result = check_leads(tmp_path, text, "b0")
    assert result.returncode == 2
    assert "cannot read" in (tmp_path / "result.txt").read_text()


def test_sram_leads_19_macros(tmp_path):
    text = with_leads(b0_report(), lambda name, old: None if name.startswith("u_window_prev.g_bank[7]") else old)
    result = check_leads(tmp_path, text, "b0")
    assert result.returncode == 2
    assert "19 macros" in (tmp_path / "result.txt").read_text()


# Five layouts against a release's build, as the committed list says
RELEASE_LAYOUT_NAMES = ["echidna_me", "echidna_me_eco", "echidna_me_1200", "echidna_me_m16", "echidna_me_b0"]


def fake_builds(tmp_path, differ=(), missing=()):
    """A release's build and a rebuilt one with a tiny DEF and GDS per layout; the GDS dates differ."""
    for folder, stamp in (("release", 1), ("build", 2)):
        for layout in RELEASE_LAYOUT_NAMES:
            (tmp_path / folder / layout).mkdir(parents=True)
            changed = folder == "build" and layout in differ
            (tmp_path / folder / layout / "final.def").write_text(f"DESIGN {layout} ;\n{'COMPONENTS 1 ;' if changed else ''}\n")
            (tmp_path / folder / layout / "final.gds").write_bytes(gds(stamp, xy=(0, 1) if changed else (0, 0)))
    for folder, layout, name in missing:
        (tmp_path / folder / layout / name).unlink()


def compare_release(tmp_path, states):
    listing = tmp_path / "release_layouts.txt"
    listing.write_text("# against a release\n" + "".join(f"{layout} {state}\n" for layout, state in states.items()))
    return subprocess.run([sys.executable, str(ROOT / "scripts/compare_release.py"), "--list", str(listing),
                           "--release", str(tmp_path / "release"), "--build", str(tmp_path / "build"),
                           "--layouts", *RELEASE_LAYOUT_NAMES], capture_output=True, text=True)


def all_same():
    return {layout: "same" for layout in RELEASE_LAYOUT_NAMES}


def test_release_committed_list():
    listing = (ROOT / "flow/release_layouts.txt").read_text().splitlines()
    entries = [line.split() for line in listing if line.strip() and not line.startswith("#")]
    assert sorted(name for name, _ in entries) == sorted(RELEASE_LAYOUT_NAMES)


def test_release_same(tmp_path):
    fake_builds(tmp_path)
    result = compare_release(tmp_path, all_same())
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS release 5 layouts")


def test_release_changed_as_listed(tmp_path):
    fake_builds(tmp_path, differ=["echidna_me_m16"])
    result = compare_release(tmp_path, {**all_same(), "echidna_me_m16": "changed"})
    assert result.returncode == 0, result.stdout


def test_release_changed_but_identical(tmp_path):
    fake_builds(tmp_path)
    result = compare_release(tmp_path, {**all_same(), "echidna_me_m16": "changed"})
    assert result.returncode == 1
    assert "DEF byte-identical although listed as changed" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("FAIL release 1 of 5")


def test_release_same_but_different(tmp_path):
    fake_builds(tmp_path, differ=["echidna_me_m16"])
    result = compare_release(tmp_path, all_same())
    assert result.returncode == 1
    assert "MISS echidna_me_m16" in result.stdout


def test_release_same_but_gds_different(tmp_path):
    fake_builds(tmp_path)
    (tmp_path / "build/echidna_me_b0/final.gds").write_bytes(gds(2, xy=(0, 1)))
    result = compare_release(tmp_path, all_same())
    assert result.returncode == 1
    assert "DEF same, GDS differs" in result.stdout


@pytest.mark.parametrize("folder, name", [("release", "final.def"), ("build", "final.gds")])
def test_release_missing_file(tmp_path, folder, name):
    fake_builds(tmp_path, missing=[(folder, "echidna_me_b0", name)])
    result = compare_release(tmp_path, all_same())
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_release_list_without_b0(tmp_path):
    fake_builds(tmp_path)
    states = all_same()
    del states["echidna_me_b0"]
    result = compare_release(tmp_path, states)
    assert result.returncode == 1
    assert "echidna_me_b0 missing" in result.stdout


def test_release_list_unknown_state(tmp_path):
    fake_builds(tmp_path)
    result = compare_release(tmp_path, {**all_same(), "echidna_me_eco": "new"})
    assert result.returncode == 1
    assert "cannot read" in result.stdout


# Candidate loop across stalls: the probe runs the stall case with seeded pauses, and the check must
# fail when the pauses are off. Each size builds its own probe (about ten seconds).
LOOP_STALL_KINDS = ("valid pause on pix_prev", "valid pause on pix_next", "valid pause on vin",
                    "ready pause on vout")


def loop_latency(tmp_path, *settings):
    return subprocess.run(["make", "--no-print-directory", "check-loop-latency", f"BUILD={tmp_path}",
                           f"CHECKS_DIR={tmp_path}/checks", "CHECK_JOBS=4", *settings],
                          cwd=ROOT, capture_output=True, text=True, timeout=900)


def check_loop_across_pauses(tmp_path, *settings):
    paused = loop_latency(tmp_path, *settings)
    assert paused.returncode == 0, paused.stdout[-4000:] + paused.stderr[-2000:]
    assert "PASS loop_latency 10 cycles" in paused.stdout
    for kind in LOOP_STALL_KINDS:
        assert f"no block pair held by a {kind} measured" not in paused.stdout
    unpaused = loop_latency(tmp_path, "LOOP_PAUSE_SEED=0", *settings)
    assert unpaused.returncode != 0
    assert "FAIL loop_latency 4 misses" in unpaused.stdout
    for kind in LOOP_STALL_KINDS:
        assert f"no block pair held by a {kind} measured" in unpaused.stdout


def test_loop_latency_across_pauses(tmp_path):
    check_loop_across_pauses(tmp_path)


def test_loop_latency_across_pauses_m16(tmp_path):
    check_loop_across_pauses(tmp_path, "CHECK_DEFINES=ME_MATCH_PIXELS=16 ME_SRAM_CLOCK_GATE=1")
