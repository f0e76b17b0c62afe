import itertools
import json
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))

import liberty  # noqa: E402
import model  # noqa: E402
from netlist import parse_netlist  # noqa: E402

SETUP = {
    "liberty": [
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    ],
    "clocks": [],
    "capture_order": [],
    "hold": {},
    "shift": {},
    "flush": "0011",
    "units": ["u_a", "u_b"],
}


@pytest.fixture(scope="module")
def cells():
    return liberty.read_libraries(model.liberty_paths(SETUP))


def build(tmp_path, cells, text, chains="", **changes):
    setup = dict(SETUP, **changes)
    chain_file = tmp_path / "chains.txt"
    chain_file.write_text(chains)
    built = model.build(parse_netlist(text), chain_file, setup, cells)
    model_file = tmp_path / "circuit.model"
    built.write(model_file)
    return read_model(model_file)


def read_model(path):
    result = {"nodes": [], "names": {}, "pi": {}, "po": {}, "elems": {}, "clockpaths": {},
              "faults": [], "chains": [], "procedures": {}, "spares": {}}
    lines = Path(path).read_text().splitlines()
    assert lines[0] == "crake-atpg-model 1"
    procedure = None
    for line in lines[1:]:
        fields = line.split()
        if procedure is not None:
            if fields == ["end"]:
                procedure = None
            else:
                result["procedures"][procedure].append(line)
            continue
        kind = fields[0]
        if kind == "node":
            assert int(fields[1]) == len(result["nodes"])
            fanin = [int(f) for f in fields[3:]]
            assert all(f < int(fields[1]) for f in fanin)
            result["nodes"].append((fields[2], fanin))
        elif kind == "name":
            result["names"][fields[2]] = int(fields[1])
        elif kind in ("pi", "po"):
            result[kind][fields[1]] = int(fields[2])
        elif kind == "elem":
            result["elems"][fields[-1]] = fields[1:-1]
        elif kind == "clockpath":
            result["clockpaths"][int(fields[1])] = [int(f) for f in fields[2:]]
        elif kind == "fault":
            result["faults"].append(tuple(int(f) if f.isdigit() else f for f in fields[1:]))
        elif kind == "chain":
            result["chains"].append(fields[1:])
        elif kind == "spare":
            result["spares"][fields[1]] = (fields[2], [int(f) for f in fields[3:]])
        elif kind == "proc":
            procedure = fields[1]
            result["procedures"][procedure] = []
    return result


def simulate(circuit, inputs):
    """Three-valued frame: inputs maps node ids to 0, 1 or None."""
    values = []
    for node, (op, fanin) in enumerate(circuit["nodes"]):
        if node in inputs:
            values.append(inputs[node])
            continue
        terms = [values[f] for f in fanin]
        if op in ("C0", "C1"):
            value = int(op == "C1")
        elif op in ("PI", "ST", "XS"):
            value = None
        elif op in ("BUF", "NOT"):
            value = terms[0]
        elif op in ("AND", "NAND"):
            value = 0 if 0 in terms else (None if None in terms else 1)
        elif op in ("OR", "NOR"):
            value = 1 if 1 in terms else (None if None in terms else 0)
        else:
            value = None if None in terms else terms[0] ^ terms[1]
        if op in ("NOT", "NAND", "NOR", "XNOR") and value is not None:
            value = 1 - value
        values.append(value)
    return values


def classes(circuit):
    members = {}
    for fid, node, value, representative, unit in circuit["faults"]:
        members.setdefault(representative, set()).add(fid)
    return members


def fault_ids(circuit, pin, value):
    node = circuit["names"][pin]
    return next(f[0] for f in circuit["faults"] if f[1] == node and f[2] == value)


# COMBINATIONAL CONE

AND_OR = """
module and_or (a, b, c, d, y);
 input a;
 input b;
 input c;
 input d;
 output y;
 wire n1;
 wire n2;
 sg13g2_and2_1 \\u_a.g1  (.A(a), .B(b), .X(n1));
 sg13g2_or2_1 \\u_a.g2  (.A(n1), .B(c), .X(n2));
 sg13g2_nand2_1 g3 (.A(n2), .B(d), .Y(y));
endmodule
"""


def test_and_or_cone_function_and_collapse(tmp_path, cells):
    circuit = build(tmp_path, cells, AND_OR)
    inputs = [circuit["pi"][name] for name in "abcd"]
    for bits in itertools.product((0, 1), repeat=4):
        a, b, c, d = bits
        values = simulate(circuit, dict(zip(inputs, bits)))
        assert values[circuit["po"]["y"]] == 1 - (((a & b) | c) & d)

    # 18 pin faults; and2 inputs SA0, the or2 output SA1 group and the nand2 output SA1 group collapse
    assert len(circuit["faults"]) == 18
    groups = classes(circuit)
    assert len(groups) == 8
    assert {fault_ids(circuit, pin, 0) for pin in ("u_a.g1/A", "u_a.g1/B", "u_a.g1/X", "u_a.g2/A")} \
        in groups.values()
    assert {fault_ids(circuit, pin, 0) for pin in ("u_a.g2/X", "g3/A", "g3/B")} \
        | {fault_ids(circuit, "g3/Y", 1)} in groups.values()
    units = {f[0]: f[4] for f in circuit["faults"]}
    assert units[fault_ids(circuit, "u_a.g1/A", 0)] == "u_a"
    assert units[fault_ids(circuit, "g3/Y", 0)] == "top"


def test_inverter_chain_collapses_to_two_classes(tmp_path, cells):
    text = """
module inverters (a, y);
 input a;
 output y;
 sg13g2_inv_1 i1 (.A(a), .Y(n1));
 sg13g2_inv_1 i2 (.A(n1), .Y(n2));
 sg13g2_inv_1 i3 (.A(n2), .Y(y));
endmodule
"""
    circuit = build(tmp_path, cells, text)
    groups = classes(circuit)
    assert len(circuit["faults"]) == 12
    assert len(groups) == 2
    representative = {f[0]: f[3] for f in circuit["faults"]}
    assert representative[fault_ids(circuit, "i1/A", 0)] == representative[fault_ids(circuit, "i3/Y", 1)]
    assert representative[fault_ids(circuit, "i1/A", 1)] == representative[fault_ids(circuit, "i2/A", 0)]


def test_netlist_syntax(tmp_path, cells):
    text = """
// bit-selects, part-selects, constants, assigns and escaped names
module syntax (a, y, z, w);
 input [3:0] a;
 output [1:0] y;
 output z;
 output w;
 wire \\n[0] ;
 wire [1:0] m;
 /* block
    comment */
 sg13g2_and4_1 \\u_a.g[0]  (.A(a[3]), .B(a[2]), .C(\\n[0] ), .D(1'b1), .X(m[1]));
 sg13g2_nor2_1 g2 (.A(a[0]), .B(floating), .Y(m[0]));
 sg13g2_buf_1 g3 (.A(a[1]), .X(\\n[0] ));
 sg13g2_or2_1 g4 (.A(m[1]), .X());
 assign y = m;
 assign z = 1'b0, w = y[1];
endmodule
"""
    circuit = build(tmp_path, cells, text)
    names = circuit["names"]
    assert list(circuit["pi"]) == ["a[3]", "a[2]", "a[1]", "a[0]"]
    assert circuit["po"] == {"y[1]": names["u_a.g[0]/X"], "y[0]": names["g2/Y"],
                             "z": circuit["po"]["z"], "w": names["u_a.g[0]/X"]}
    assert circuit["nodes"][circuit["po"]["z"]][0] == "C0"
    assert circuit["nodes"][names["u_a.g[0]/C"]][1] == [names["g3/X"]]
    assert circuit["nodes"][names["floating"]][0] == "XS"
    assert circuit["nodes"][names["g4/B:open"]][0] == "XS"
    assert "g4/X" in names
    for bits in itertools.product((0, 1), repeat=4):
        values = simulate(circuit, {circuit["pi"][f"a[{3 - i}]"]: bit for i, bit in enumerate(bits)})
        assert values[circuit["po"]["y[1]"]] == bits[0] & bits[1] & bits[2]
        assert values[circuit["po"]["y[0]"]] == (0 if bits[3] else None)


def test_command_line(tmp_path):
    netlist = tmp_path / "and_or.v"
    netlist.write_text(AND_OR)
    chains = tmp_path / "chains.txt"
    chains.write_text("")
    setup = tmp_path / "setup.json"
    setup.write_text(json.dumps(SETUP))
    command = [sys.executable, str(Path(__file__).parent / "model.py"), "--netlist", str(netlist),
               "--chains", str(chains), "--setup", str(setup), "--out", str(tmp_path / "and_or.model"),
               "--sites", str(tmp_path / "and_or.sites")]
    run = subprocess.run(command, capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    assert "faults 18 uncollapsed, 8 collapsed" in run.stdout
    sites = (tmp_path / "and_or.sites").read_text().splitlines()
    assert sites[0] == "0 u_a.g1/A sg13g2_and2_1 A u_a a"
    assert sites[-1] == "17 g3/Y sg13g2_nand2_1 Y top y"

    netlist.write_text(AND_OR.replace("(.A(n2), .B(d)", "(.A(n2), .B(y)"))
    run = subprocess.run(command, capture_output=True, text=True)
    assert run.returncode == 1
    assert "combinational loop" in run.stderr


# SEQUENTIAL CELLS

SCAN = """
module scan (clk, en, d, se, si, rst_n, q, so);
 input clk;
 input en;
 input d;
 input se;
 input si;
 input rst_n;
 output q;
 output so;
 sg13g2_IOPadIn u_pad_clk (.p2c(clk_c), .pad(clk));
 sg13g2_IOPadIn u_pad_en (.p2c(en_c), .pad(en));
 sg13g2_IOPadIn u_pad_d (.p2c(d_c), .pad(d));
 sg13g2_IOPadIn u_pad_se (.p2c(se_c), .pad(se));
 sg13g2_IOPadIn u_pad_si (.p2c(si_c), .pad(si));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_c), .pad(rst_n));
 sg13g2_IOPadOut30mA u_pad_q (.c2p(q1), .pad(q));
 sg13g2_IOPadOut16mA u_pad_so (.c2p(q2), .pad(so));
 sg13g2_buf_1 clkbuf_0 (.A(clk_c), .X(clkb));
 sg13g2_slgcp_1 \\u_a.u_gate  (.GATE(en_c), .SCE(se_c), .CLK(clkb), .GCLK(gclk));
 sg13g2_sdfrbpq_1 \\u_a.f1  (.Q(q1), .CLK(gclk), .RESET_B(rst_c), .SCD(si_c), .D(d_c), .SCE(se_c));
 sg13g2_tiehi tie_1 (.L_HI(hi));
 sg13g2_dllrq_1 lockup_1 (.D(q1), .GATE_N(clkb), .RESET_B(hi), .Q(lq));
 sg13g2_inv_1 clkinv (.A(clkb), .Y(clkn));
 sg13g2_sdfrbpq_1 \\u_b.f2  (.Q(q2), .CLK(clkn), .RESET_B(hi), .SCD(lq), .D(q1), .SCE(se_c));
 sg13g2_antennanp ANTENNA_1 (.A(q2));
endmodule
"""

SCAN_CHAINS = """database scan.odb
chain 0 in 0 si out 0 so flops 2 lockups 1 inverted 0
  1 u_a.f1 clk rise 0
  - lockup_1 clk rise 0
  2 u_b.f2 clk fall 0
"""

SCAN_SETUP = {"clocks": ["clk"], "capture_order": ["clk"], "hold": {"rst_n": 1, "se": 0},
              "shift": {"se": 1}}


def test_scan_flops_clock_gate_and_lockup_latch(tmp_path, cells):
    circuit = build(tmp_path, cells, SCAN, SCAN_CHAINS, **SCAN_SETUP)
    names = circuit["names"]
    elems = circuit["elems"]
    gate = elems["u_a.u_gate"]
    first = elems["u_a.f1"]
    second = elems["u_b.f2"]
    lockup = elems["lockup_1"]

    # elem fields: ID kind ST NEXT EN CLEAR PRESET CLOCK EDGE SCAN
    assert gate[1] == "latch" and lockup[1] == "latch"
    assert first[1:] == ["ff", first[2], first[3], gate[3], first[5], "-", "clk", "rise", "1"]
    assert second[4] == "-" and second[7:] == ["clk", "fall", "1"]
    assert circuit["chains"] == [["0", "si", "so", first[0], second[0]]]
    path = [next(n for n, i in names.items() if i == node) for node in circuit["clockpaths"][int(first[0])]]
    assert path == ["u_pad_clk/p2c", "clkbuf_0/A", "clkbuf_0/X", "u_a.u_gate/CLK",
                    "u_a.u_gate/GCLK", "u_a.f1/CLK"]

    # clock gate: transparent while CLK is low, GCLK = CLK and latch output
    state, out = int(gate[2]), int(gate[3])
    clock = names["u_pad_clk/p2c"]
    for clk, en, se, old in itertools.product((0, 1), repeat=4):
        values = simulate(circuit, {clock: clk, names["u_pad_en/p2c"]: en, names["u_pad_se/p2c"]: se,
                                    state: old})
        latched = (en | se) if clk == 0 else old
        assert values[out] == latched
        assert values[names["u_a.u_gate/GCLK"]] == clk & latched

    # scan mux and asynchronous clear of the flop
    for se, si, d in itertools.product((0, 1), repeat=3):
        values = simulate(circuit, {names["u_pad_se/p2c"]: se, names["u_pad_si/p2c"]: si,
                                    names["u_pad_d/p2c"]: d, names["u_pad_rst_n/p2c"]: 1})
        assert values[int(first[3])] == (si if se else d)
        assert values[int(first[5])] == 0

    # lockup latch: transparent while GATE_N is low, holds while high
    state, out = int(lockup[2]), int(lockup[3])
    for clk, data, old in itertools.product((0, 1), repeat=3):
        values = simulate(circuit, {clock: clk, names["u_a.f1/Q"]: data, state: old})
        assert values[out] == (old if clk else data)
        assert values[names["lockup_1/Q"]] == values[out]

    # tie cell output is a pin buffer of a constant
    op, fanin = circuit["nodes"][names["tie_1/L_HI"]]
    assert op == "BUF" and circuit["nodes"][fanin[0]][0] == "C1"

    # a stem with three branches stays apart, an antenna pin joins its stem
    representative = {f[0]: f[3] for f in circuit["faults"]}
    for value in (0, 1):
        stem = representative[fault_ids(circuit, "u_a.f1/Q", value)]
        assert stem not in {representative[fault_ids(circuit, pin, value)]
                            for pin in ("lockup_1/D", "u_b.f2/D", "u_pad_q/c2p")}
        assert representative[fault_ids(circuit, "u_b.f2/Q", value)] \
            == representative[fault_ids(circuit, "ANTENNA_1/A", value)] \
            == representative[fault_ids(circuit, "u_pad_so/c2p", value)]

    capture = circuit["procedures"]["capture"]
    assert capture[:4] == ["init P", "pi rst_n 1", "pi se 0", "pi clk 0"]
    assert capture[-4:] == ["event clk:rise", "event clk:fall", "strobe clk", "unload"]
    chaintest = circuit["procedures"]["chaintest"]
    assert chaintest.count("event clk:rise") == 2 * 2 + 4
    assert chaintest[-1] == "strobe cycle7"


# BROKEN INPUTS

def test_combinational_loop_is_an_error(tmp_path, cells):
    text = """
module loop (a, y);
 input a;
 output y;
 sg13g2_nand2_1 g1 (.A(a), .B(n2), .Y(n1));
 sg13g2_inv_1 g2 (.A(n1), .Y(n2));
 sg13g2_buf_1 g3 (.A(n1), .X(y));
endmodule
"""
    with pytest.raises(model.ModelError, match="combinational loop through .*g1/Y.*g2/Y"):
        build(tmp_path, cells, text)


def test_unknown_cell_is_an_error(tmp_path, cells):
    with pytest.raises(model.ModelError, match="sg13g2_and9_1"):
        build(tmp_path, cells, AND_OR.replace("sg13g2_and2_1", "sg13g2_and9_1"))


def test_logic_on_a_clock_path_is_an_error(tmp_path, cells):
    text = SCAN.replace("sg13g2_buf_1 clkbuf_0 (.A(clk_c)", "sg13g2_and2_1 clkbuf_0 (.B(en_c), .A(clk_c)")
    with pytest.raises(model.ModelError, match="behind clkbuf_0"):
        build(tmp_path, cells, text, SCAN_CHAINS, **SCAN_SETUP)


def test_flop_missing_from_chains_is_an_error(tmp_path, cells):
    chains = SCAN_CHAINS.replace("flops 2", "flops 1").replace("  2 u_b.f2 clk fall 0\n", "")
    with pytest.raises(model.ModelError, match="1 flops are in no chain"):
        build(tmp_path, cells, SCAN, chains, **SCAN_SETUP)


def test_reset_capture_procedure(tmp_path, cells):
    circuit = build(tmp_path, cells, SCAN, SCAN_CHAINS, reset_capture={"rst_n": 0}, **SCAN_SETUP)
    capture = circuit["procedures"]["capture"]
    reset = circuit["procedures"]["reset"]
    start = capture[:capture.index("event clk:rise")]
    assert reset == start + ["event", "pi rst_n 0", "event", "pi rst_n 1", "event", "unload"]
    assert "pi rst_n 1" in start and "pi clk 0" in start and "pi d P" in start


def test_reset_capture_of_an_input_that_is_not_held_is_an_error(tmp_path, cells):
    with pytest.raises(model.ModelError, match="d, which is not a held input"):
        build(tmp_path, cells, SCAN, SCAN_CHAINS, reset_capture={"d": 0}, **SCAN_SETUP)
    with pytest.raises(model.ModelError, match="its held value is 1"):
        build(tmp_path, cells, SCAN, SCAN_CHAINS, reset_capture={"rst_n": 1}, **SCAN_SETUP)


# SPARE CELLS

SPARES = """
module spares (clk, d, se, si, rst_n, so);
 input clk;
 input d;
 input se;
 input si;
 input rst_n;
 output so;
 sg13g2_IOPadIn u_pad_clk (.p2c(clk_c), .pad(clk));
 sg13g2_IOPadIn u_pad_d (.p2c(d_c), .pad(d));
 sg13g2_IOPadIn u_pad_se (.p2c(se_c), .pad(se));
 sg13g2_IOPadIn u_pad_si (.p2c(si_c), .pad(si));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_c), .pad(rst_n));
 sg13g2_IOPadOut16mA u_pad_so (.c2p(q), .pad(so));
 sg13g2_sdfrbpq_1 \\u_a.f1  (.Q(q), .CLK(clk_c), .RESET_B(rst_c), .SCD(si_c), .D(mixed), .SCE(se_c));
 sg13g2_tielo spare_0_tielo_0 (.L_LO(low0));
 sg13g2_nor2_2 spare_0_nor2_0 (.A(low0), .B(low0), .Y(open0));
 sg13g2_dfrbp_1 spare_0_dfrbp_0 (.CLK(low0), .D(low0), .RESET_B(low0), .Q(open1), .Q_N(open2));
 sg13g2_tielo spare_1_tielo_0 (.L_LO(low1));
 sg13g2_xor2_1 spare_1_xor2_0 (.A(low1), .B(d_c), .X(mixed));
 sg13g2_inv_2 spare_1_inv_0 (.A(low1), .Y(open3));
endmodule
"""

SPARE_CHAINS = """chain 0 in 0 si out 0 so flops 1 lockups 0 inverted 0
  1 u_a.f1 clk rise 0
"""


def test_spare_cells_left_out(tmp_path, cells):
    circuit = build(tmp_path, cells, SPARES, SPARE_CHAINS, spare_prefix="spare_", **SCAN_SETUP)

    # Group 0 is unused. In group 1 the XOR drives the flop, so its tie cell
    # has a load in use and stays in the circuit with the XOR; the inverter on
    # the same tie is still unused.
    assert set(circuit["spares"]) == {"spare_0_tielo_0", "spare_0_nor2_0", "spare_0_dfrbp_0", "spare_1_inv_0"}
    assert circuit["spares"]["spare_0_dfrbp_0"][0] == "sg13g2_dfrbp_1"
    assert set(circuit["elems"]) == {"u_a.f1"}
    names = circuit["names"]
    for pin in ("spare_0_dfrbp_0/Q", "spare_0_dfrbp_0/Q_N", "spare_0_nor2_0/Y", "spare_0_tielo_0/L_LO"):
        assert circuit["nodes"][names[pin]][0] == "XS"
    assert circuit["nodes"][names["spare_1_xor2_0/X"]][0] == "BUF"
    assert circuit["nodes"][names["spare_1_tielo_0/L_LO"]][0] == "BUF"

    # Both stuck values of every pin are in the fault list, and no class holds
    # a spare pin and an ordinary one
    spare_nodes = {node for cell, nodes in circuit["spares"].values() for node in nodes}
    assert {names["spare_0_dfrbp_0/CLK"], names["spare_1_inv_0/A"]} <= spare_nodes
    for members in classes(circuit).values():
        kinds = {next(f[1] for f in circuit["faults"] if f[0] == fid) in spare_nodes for fid in members}
        assert len(kinds) == 1
    assert sum(1 for f in circuit["faults"] if f[1] in spare_nodes) == 2 * len(spare_nodes)


def test_spare_flops_need_the_prefix(tmp_path, cells):
    with pytest.raises(model.ModelError, match="spare_0_dfrbp_0/CLK is behind spare_0_tielo_0"):
        build(tmp_path, cells, SPARES, SPARE_CHAINS, **SCAN_SETUP)


def test_statetable_that_toggles_is_an_error():
    text = """library (broken) {
  cell (toggle_gate) {
    statetable ("CLK EN", "IQ") {
      table : "L - : - : N, H L : - : N, H H : L : H, H H : H : L";
    }
    pin (CLK) { direction : input; }
    pin (EN) { direction : input; }
    pin (Q) { direction : output; state_function : "IQ"; }
  }
}
"""
    library = liberty.parse_liberty_text(text)
    with pytest.raises(liberty.LibertyError, match="toggles"):
        liberty.read_cell(library, library.children("cell")[0])


def test_expression_precedence():
    expression = liberty.parse_expression("A B' + C ^ !D * (E | 1)")
    names = ["A", "B", "C", "D", "E"]
    for bits in itertools.product((0, 1), repeat=5):
        a, b, c, d, e = bits
        expected = (a & (1 - b)) | ((c ^ (1 - d)) & 1)
        assert liberty.evaluate(expression, dict(zip(names, bits))) == expected
