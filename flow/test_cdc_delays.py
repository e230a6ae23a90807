import subprocess
import sys
from pathlib import Path

from sdf_sample import clock_buffer, document, wire

CHECK = Path(__file__).with_name("cdc_delays.py")

CLOCKS = {"clk_sdram": "clocks.pll1/CLKOP", "clk_core": "clocks.pll0/CLKOP"}


def flop(name, data_pin=None):
    check = f"    (TIMINGCHECK\n      (SETUPHOLD (posedge {data_pin}) (posedge CLK) (0:0:0) (0:0:0))\n    )\n" \
        if data_pin else ""
    return f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (500:500:500) (500:500:500))
      )
    )
{check}    )
"""


# One bit of a trace store ring pointer on clk_sdram into the first flop of its synchronizer on clk_core, with the
# given routed delay from the source's clock pin
def sdf(pointer, delay_ps):
    cells, wires = "", ""
    for clock, root in CLOCKS.items():
        cell, route = clock_buffer(clock, root, 100)
        cells += cell
        wires += route
    source = f"trace_store.ring_{pointer}_gray\\[3\\]_TRELLIS_FF_Q"
    sink = f"trace_store.sync_ring_{pointer}.stage\\[0\\]\\[3\\]_TRELLIS_FF_Q"
    cells += flop(source) + flop(sink, "M")
    wires += wire("\\$gbuf\\$clk_sdram/CLKO", f"{source}/CLK", 0)
    wires += wire("\\$gbuf\\$clk_core/CLKO", f"{sink}/CLK", 0)
    wires += wire(f"{source}/Q", f"{sink}/M", delay_ps - 500)
    return document(wires, cells)


# The verdict of the one crossing group in the file. Every other listed row is missing from so small a netlist, so
# the script's status is always 1 and only the row tells the result.
def verdict(tmp_path, pointer, delay_ps):
    path = tmp_path / "routed.sdf"
    path.write_text(sdf(pointer, delay_ps))
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    rows = [line.split() for line in result.stdout.splitlines()
            if line.startswith(f"trace_store.sync_ring_{pointer} ")]
    assert len(rows) == 1, result.stdout
    assert rows[0][1:5] == ["clk_sdram", "clk_core", "1", f"{delay_ps / 1000.0:.2f}"], rows[0]
    return rows[0][5], rows[0][6]


def test_read_pointer_over_discard_step_fails(tmp_path):
    assert verdict(tmp_path, "rd", 40000) == ("30.00", "OVER")


def test_read_pointer_within_discard_step_passes(tmp_path):
    assert verdict(tmp_path, "rd", 29000) == ("30.00", "ok")


def test_write_pointer_keeps_burst_interval(tmp_path):
    assert verdict(tmp_path, "wr", 40000) == ("80.00", "ok")
    assert verdict(tmp_path, "wr", 81000) == ("80.00", "OVER")
