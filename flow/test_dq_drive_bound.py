import subprocess
import sys
from pathlib import Path

from sdf_sample import clock_buffer, document, wire

CHECK = Path(__file__).with_name("dq_drive_bound.py")


# One DQ pin as nextpnr writes it: enable register, pad and the ODDRX1F's I/O logic. An inverter can be put between
# the register and the pad, as nextpnr does for an inferred tristate, and another pin's register can drive the pad.
def pin(bit, route=1000, edge="negedge", data_source=None, inverter=False, enable_bit=None, tristate=True):
    pad = f"sdram_phy.dq_pads.bit_cell\\[{bit}\\].buffer"
    register = f"sdram_phy.dq_enable\\[{bit if enable_bit is None else enable_bit}\\].oe_n_pin_TRELLIS_FF_Q"
    cells = ""
    if enable_bit is None:
        cells += f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {register})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (460:460:460) (460:460:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) ({edge} CLK) (0:0:0) (268:268:268))
    )
    )
"""
    cells += f"""  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE {pad})
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE {pad}\\$IOL)
    )
"""
    wires = wire("\\$gbuf\\$clk_sdram/CLKO", f"{register}/CLK", 0) if enable_bit is None else ""
    wires += wire("\\$gbuf\\$clk_sdram/CLKO", f"{pad}\\$IOL/CLK", 0)
    if inverter:
        cells += f"""  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE {pad}\\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (208:208:208) (208:208:208))
      )
    )
    )
"""
        wires += wire(f"{register}/Q", f"{pad}\\$invert_T/A", 200)
        wires += wire(f"{pad}\\$invert_T/F", f"{pad}/T", route)
    elif tristate:
        wires += wire(f"{register}/Q", f"{pad}/T", route)
    wires += wire(data_source or f"{pad}\\$IOL/IOLDO", f"{pad}/IOLDO", 100)
    if data_source:
        fabric = data_source.split("/")[0]
        cells += f'  (CELL\n    (CELLTYPE "TRELLIS_FF")\n    (INSTANCE {fabric})\n    )\n'
        wires += wire("\\$gbuf\\$clk_sdram/CLKO", f"{fabric}/CLK", 0)
    return cells, wires


def sdf(pins):
    cells, wires = clock_buffer("clk_sdram", "clocks.pll1/CLKOP", 150)
    for bit, options in pins.items():
        more_cells, more_wires = pin(bit, **options)
        cells += more_cells
        wires += more_wires
    return document(wires, cells)


def run(tmp_path, pins):
    path = tmp_path / "routed.sdf"
    path.write_text(sdf(pins))
    return subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)


def every_pin(**changes):
    pins = {bit: {} for bit in range(32)}
    for bit, options in changes.items():
        pins[int(bit[3:])] = options
    return pins


def test_pins_in_budget_pass(tmp_path):
    result = run(tmp_path, every_pin())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "32 pins, enable worst 1.46 ns, best 1.46 ns, 0 over the bound" in result.stdout


def test_late_enable_fails(tmp_path):
    result = run(tmp_path, every_pin(bit7={"route": 2400}))
    assert result.returncode == 1
    late = [line.split() for line in result.stdout.splitlines() if line.endswith("OVER")]
    assert late == [["sdram_dq[7]", "2.86", "0.10", "sdram_phy.dq_enable[7].oe_n_pin_TRELLIS_FF_Q", "OVER"]]


def test_missing_pin_fails(tmp_path):
    pins = every_pin()
    del pins[31]
    result = run(tmp_path, pins)
    assert result.returncode == 1
    assert "31 DQ pads in the SDF, expected 32" in result.stdout


def test_missing_enable_path_fails(tmp_path):
    result = run(tmp_path, every_pin(bit12={"tristate": False}))
    assert result.returncode == 1
    assert "sdram_dq[12]: nothing drives the pad's tristate input" in result.stdout


def test_inverter_before_pad_fails(tmp_path):
    result = run(tmp_path, every_pin(bit4={"inverter": True, "route": 200}))
    assert result.returncode == 1
    assert "sdram_dq[4]: sdram_phy.dq_pads.bit_cell[4].buffer$invert_T (TRELLIS_COMB) drives the tristate input" \
        in result.stdout


def test_shared_enable_register_fails(tmp_path):
    result = run(tmp_path, every_pin(bit9={"enable_bit": 8}))
    assert result.returncode == 1
    assert "also drives sdram_dq[" in result.stdout


def test_rising_edge_enable_fails(tmp_path):
    result = run(tmp_path, every_pin(bit3={"edge": "posedge"}))
    assert result.returncode == 1
    assert "is not a falling-edge register" in result.stdout


def test_data_from_fabric_fails(tmp_path):
    result = run(tmp_path, every_pin(bit0={"data_source": "sdram_phy.last_value_TRELLIS_FF_Q/Q"}))
    assert result.returncode == 1
    assert "sdram_dq[0]: write data comes from sdram_phy.last_value_TRELLIS_FF_Q" in result.stdout


def test_unparsed_line_fails(tmp_path):
    path = tmp_path / "routed.sdf"
    path.write_text(sdf(every_pin()).replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)"))
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    assert result.returncode != 0
    assert "unparsed line" in result.stderr
