#!/usr/bin/env python3

import argparse
import re
import sys

from cdc_delays import analyse, read_sdf

BITS = 32
PAD = re.compile(r"^sdram_phy\.dq_pads\.bit_cell\[(\d+)\]\.buffer$")

# Write data and its drive enable switch at the same falling edge of clk_sdram. The data reaches the SDRAM 4.25 ns
# before the next SDRAM clock edge (I/O timing notes, SDR SDRAM), and the SDRAM needs 1.5 ns of it, so the enable
# may reach its pad up to the difference after that edge. The data has to leave the ODDRX1F in its own pad's tile,
# which that budget assumes, and its dedicated connection is held to the same bound.
HALF_PERIOD_NS = 5.0
DUTY_NS = 0.25
ODDR_SKEW_NS = 0.3
BOARD_SKEW_NS = 0.2
SETUP_NS = 1.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF of the routed full image")
    args = parser.parse_args()

    try:
        cells, interconnect = read_sdf(args.sdf)
        driver, clock_of, arrival = analyse(cells, interconnect)
    except (ValueError, OSError, KeyError, AttributeError) as error:
        sys.exit(f"error: {error}")
    bound = HALF_PERIOD_NS - DUTY_NS - ODDR_SKEW_NS - BOARD_SKEW_NS - SETUP_NS

    # ARRIVAL PER PIN
    # The pad's T input must come straight from the pin's own falling-edge register, so that no inverter or LUT can
    # add its delay and its detour to the enable.
    pins = {}
    problems = []
    owners = {}
    for instance, cell in cells.items():
        match = PAD.match(instance)
        if not match or cell["type"] != "TRELLIS_IO":
            continue
        bit = int(match.group(1))
        if (instance, "T") not in driver:
            problems.append(f"sdram_dq[{bit}]: nothing drives the pad's tristate input")
            continue
        (source, pin), _ = driver[(instance, "T")]
        kind = cells.get(source, {}).get("type")
        if kind != "TRELLIS_FF" or pin != "Q":
            problems.append(f"sdram_dq[{bit}]: {source} ({kind}) drives the tristate input, not an enable register")
            continue
        enable = arrival.get((instance, "T"), {}).get("clk_sdram")
        if enable is None or clock_of.get((source, "CLK")) != "clk_sdram":
            problems.append(f"sdram_dq[{bit}]: enable register {source} is not on clk_sdram")
            continue
        edges = {edge for _, edge in cells[source]["setup"].values()}
        if edges != {"negedge"}:
            problems.append(f"sdram_dq[{bit}]: enable register {source} is not a falling-edge register")
            continue
        if source in owners:
            problems.append(f"sdram_dq[{bit}]: enable register {source} also drives sdram_dq[{owners[source]}]")
            continue
        owners[source] = bit
        if (instance, "IOLDO") not in driver:
            problems.append(f"sdram_dq[{bit}]: write data does not come from the I/O tile")
            continue
        (logic, _), data_delay = driver[(instance, "IOLDO")]
        if logic != instance + "$IOL" or clock_of.get((logic, "CLK")) != "clk_sdram":
            problems.append(f"sdram_dq[{bit}]: write data comes from {logic}, not this pad's clk_sdram cell")
            continue
        pins[bit] = (enable[0] / 1000.0, source, data_delay / 1000.0)

    # REPORT
    print(f"DQ drive enable and write data at the pad after the clk_sdram edge: half period {HALF_PERIOD_NS:.2f} "
          f"ns, less {DUTY_NS:.2f} duty, {ODDR_SKEW_NS:.2f} ODDRX1F skew, {BOARD_SKEW_NS:.2f} board skew and "
          f"{SETUP_NS:.2f} SDRAM setup, bound {bound:.2f} ns")
    print(f"{'pin':13s} {'enable ns':>9s} {'data ns':>8s}  enable register")
    over = 0
    for bit in sorted(pins):
        enable, source, data = pins[bit]
        late = enable > bound or data > bound
        over += late
        print(f"sdram_dq[{bit}]".ljust(13) + f" {enable:9.2f} {data:8.2f}  {source}{'  OVER' if late else ''}")
    for problem in problems:
        print(f"error: {problem}")
    if len(pins) + len(problems) != BITS:
        problems.append(f"{len(pins) + len(problems)} DQ pads in the SDF, expected {BITS}")
        print(f"error: {problems[-1]}")
    if pins:
        times = [pins[bit][0] for bit in pins]
        print(f"{len(pins)} pins, enable worst {max(times):.2f} ns, best {min(times):.2f} ns, "
              f"{over} over the bound")
    return 1 if over or problems or len(pins) != BITS else 0


if __name__ == "__main__":
    sys.exit(main())
