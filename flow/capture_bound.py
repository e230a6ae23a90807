#!/usr/bin/env python3

import argparse
import re
import sys

from cdc_delays import analyse, capture_clock, read_sdf

# Skew between the two global nets of PLL1 and the phase error of its outputs, which nextpnr does not model. Assumed.
ALLOWANCE_NS = 0.5
BITS = 32
PAD = re.compile(r"pin:sdram_phy\.dq_pads\.bit_cell\[\d+\]\.buffer")

# Read data reaches the DQ pads 12.0 ns after the clk_sdram edge that launched the SDRAM clock (I/O timing notes,
# SDR SDRAM), through the assumed 1.0 ns input buffer, and the capture edge comes at one period plus the capture
# lag, less 0.3 ns of net skew and PLL jitter. The route from the pad to the first capture register must fit between.
DATA_AT_PAD_NS = 11.0
INPUT_BUFFER_NS = 1.0
CAPTURE_UNCERTAINTY_NS = 0.3


# From the capture edge to the next clk_sdram edge, by the PLL1 settings in the RTL
def capture_window(clocks_rtl):
    with open(clocks_rtl) as handle:
        text = handle.read()
    pll = re.search(r"EHXPLLL\s*#\((.*?)\)\s*pll1\s*\(", text, re.S)
    if not pll:
        raise ValueError(f"{clocks_rtl}: no pll1 instance")
    settings = dict(re.findall(r"\.(\w+)\(\"?([\w.]+)\"?\)", pll.group(1)))
    reference = re.search(r'FREQUENCY_PIN_CLKI = "([0-9.]+)"', text)
    vco_mhz = float(reference.group(1)) * int(settings["CLKFB_DIV"]) * int(settings["CLKOP_DIV"]) / int(settings["CLKI_DIV"])
    if settings["CLKOP_DIV"] != settings["CLKOS_DIV"]:
        raise ValueError("clk_sdram and clk_sdram_capture have different dividers")
    vco_ns = 1000.0 / vco_mhz
    period = vco_ns * int(settings["CLKOP_DIV"])
    lag = vco_ns * (int(settings["CLKOS_CPHASE"]) - int(settings["CLKOP_CPHASE"])) % period
    return period, lag, period - lag


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF of the routed full image")
    parser.add_argument("--clocks", default="rtl/board/ofp_clocks.sv")
    args = parser.parse_args()

    try:
        period, lag, window = capture_window(args.clocks)
        cells, interconnect = read_sdf(args.sdf)
        _, clock_of, arrival = analyse(cells, interconnect)
    except (ValueError, OSError, KeyError, AttributeError) as error:
        sys.exit(f"error: {error}")
    bound = window - ALLOWANCE_NS

    pad_bound = period + lag - CAPTURE_UNCERTAINTY_NS - DATA_AT_PAD_NS - INPUT_BUFFER_NS

    transfer, pads = [], []
    for node, clocks in arrival.items():
        capture, _ = capture_clock(cells, clock_of, node)
        setup = cells[node[0]]["setup_time"].get(node[1], 0) if capture else 0
        if capture == "clk_sdram" and "clk_sdram_capture" in clocks:
            time, source = clocks["clk_sdram_capture"]
            transfer.append(((time + setup) / 1000.0, source, node))
        if capture == "clk_sdram_capture":
            for launch, (time, source) in clocks.items():
                if PAD.fullmatch(launch):
                    pads.append(((time + setup) / 1000.0, launch[4:], node))

    failed = 0
    checks = [
        ("capture register to clk_sdram", transfer, bound,
         f"clk_sdram period {period:.2f} ns, clk_sdram_capture {lag:.2f} ns behind, window {window:.2f} ns, less "
         f"{ALLOWANCE_NS:.2f} ns assumed skew and phase error"),
        ("DQ pad to first capture register", pads, pad_bound,
         f"capture edge at {period + lag:.2f} ns less {CAPTURE_UNCERTAINTY_NS:.2f} ns, data at the pad from "
         f"{DATA_AT_PAD_NS:.2f} ns, input buffer {INPUT_BUFFER_NS:.2f} ns"),
    ]
    for title, rows, limit, derivation in checks:
        print(f"{title}: {derivation}, bound {limit:.2f} ns")
        if len(rows) != BITS:
            print(f"error: {len(rows)} paths, expected {BITS}")
            failed += 1
            continue
        rows.sort(reverse=True)
        over = [row for row in rows if row[0] > limit]
        for delay, source, (instance, pin) in rows[:3]:
            print(f"  {delay:6.2f} ns  {source} -> {instance}/{pin}")
        print(f"  {len(rows)} paths, worst {rows[0][0]:.2f} ns, best {rows[-1][0]:.2f} ns, {len(over)} over the bound")
        failed += len(over)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
