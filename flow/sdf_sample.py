# Pieces of a small SDF in nextpnr's form, for the flow scripts' tests

HEADER = """(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "ofp_board_top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
"""


def wire(source, sink, delay):
    return f"        (INTERCONNECT {source} {sink} ({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))\n"


# The global buffer of one clock, and the wire from the clock's root into it
def clock_buffer(clock, root, delay):
    cell = f"""  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \\$gbuf\\${clock})
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
"""
    return cell, wire(root, f"\\$gbuf\\${clock}/CLKI", delay)


# The whole file: the top cell holds the interconnect, then the cells
def document(wires, cells):
    top = '  (CELL\n    (CELLTYPE "ofp_board_top")\n    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n'
    return HEADER + top + wires + "      )\n    )\n    )\n" + cells + ")\n"
