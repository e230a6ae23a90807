Memory wrappers and clock cells
===============================

The core instantiates four cells whose source differs between the two builds. The ASIC build reads them from
``rtl/asic`` and the mapped build from ``rtl/ecp5``. Both folders hold the same module names with the same ports,
and both versions of a cell give the same outputs for the same inputs in every cycle, including after reset and when
a read meets a write. Every ordering rule of the slice is therefore decided in the shared core, never in a cell.

SRAM wrapper
------------

``ofp_sram_1r1w`` has one write port and one read port on one clock. It has no reset, and its contents after
configuration are zero in both builds.

==========  ===  ===========  ============================================================
Port        Dir  Width        Meaning
==========  ===  ===========  ============================================================
``clk``     in   1            clock of both ports
``we``      in   1            write ``wdata`` to ``waddr`` at the end of this cycle
``waddr``   in   log2(DEPTH)
``wdata``   in   WIDTH
``re``      in   1            read ``raddr``
``raddr``   in   log2(DEPTH)
``rdata``   out  WIDTH        data of a read issued two cycles earlier
==========  ===  ===========  ============================================================

- A read with ``re`` high in cycle t shows its data on ``rdata`` in cycle t+2 (``SRAM_LATENCY``). ``rdata`` then
  holds until the data of the next read arrives.
- A read in the same cycle as a write to the same word returns the written data.
- A write in cycle t+1 to the word read in cycle t is not seen by that read.

In the ASIC build the macro model latches its output on the read edge and the wrapper adds one register. In the
mapped build Yosys infers the array as EBR. Yosys 0.69 maps ECP5 block RAM with its output register off
(``REGMODE`` NOREG), so the second stage is a fabric register. The EBR result on a same-word read and write from its
two ports is undefined, so the array carries ``no_rw_check`` and the wrapper bypasses it. The write data and a
compare flag are registered with the read and replace the EBR data on a hit. The bypass costs WIDTH + 1
flip-flops and about WIDTH LUTs.

We checked the mapping with ``synth_ecp5 -nowidelut`` on the wrapper alone.

==============  ====  =====  =====  =================  ==============================
Size            EBR   LUT4   FF     Bypass (LUT, FF)   Mode chosen by Yosys
==============  ====  =====  =====  =================  ==============================
512 x 144       4     157    290    157, 145           512 x 36
512 x 288       8     301    578    301, 289           512 x 36
128 x 143       4     149    288    149, 144           512 x 36
1K x 36         2     48     74     48, 37             1K x 18
2K x 128        15    140    258    140, 129           2K x 9
1K x 126        7     138    254    138, 127           1K x 18
==============  ====  =====  =====  =================  ==============================

The flip-flops outside the bypass are the wrapper's second read stage. The 512 x 288 row is the chain's action
profile memory and the 128 x 143 row the trace writer's pending store, which uses a quarter of the depth of its four
EBRs because they are needed for the width. Inside ``ofp_chain`` the profile memory keeps 8 EBRs, because 277 of its
288 bits are read, while release 2 read 90 of its 144 bits and Yosys kept 3 of its 4 EBRs.

TCAM wrapper
------------

``ofp_tcam`` holds ``NUM_RULES`` rules of a 146-bit value and care mask, each with a valid bit. The search key is
``{table tag, key}``. A rule matches when every key bit with its care bit set equals the value bit, and the lowest
matching rule index wins.

==================  ===  ==========  =================================================================
Port                Dir  Width       Meaning
==================  ===  ==========  =================================================================
``clk``, ``rst_n``  in   1           core clock, synchronous reset that invalidates every rule
``issue_phase``     in   1           toggles every cycle, searches come only while it is high
``search_valid``    in   1
``search_key``      in   146
``match_valid``     out  1           five cycles after ``search_valid`` (``TCAM_LATENCY``)
``match_hit``       out  1           zero while ``match_valid`` is low
``match_rule``      out  RULE_W      lowest matching rule, zero without a hit
``write_valid``     in   1           one cycle, writes or deletes ``write_rule``
``write_enable``    in   1           1 writes the rule, 0 deletes it
``write_rule``      in   RULE_W      indexes at or above ``NUM_RULES`` are ignored
``write_value``     in   146
``write_care``      in   146         1 means the bit must equal the value
``write_ready``     out  1           a write can be taken in this cycle
==================  ===  ==========  =================================================================

A search in the cycle after ``write_valid`` sees the new rule or its deletion, and a search in the same cycle sees
the old state. The two builds differ only in ``write_ready``. The ASIC model is ready again four cycles after a
write, the mapped build after its sweep. The shared core spaces rule writes by ``RULE_WRITE_INTERVAL`` (1,088
cycles) and does not look at ``write_ready`` beyond that. A delete needs no sweep in either build.

Mapped build
~~~~~~~~~~~~

The key, padded with zeros to 153 bits, is cut into 17 fragments of 9 bits. Slice s is a 512 x 72 array addressed by
key bits [9s+8:9s], where bit r of word a is set when fragment a is acceptable to rule r. A search reads all 17
slices and ANDs the 17 words. The arrays are two EBRs each, 34 EBRs in all, and each word has 72 rule columns of
which 64 are used.

===========  ==============================================================================
Cycle        Search pipeline
===========  ==============================================================================
t            slice addresses from the key, rule valid vector and sweep state sampled
t+1          EBR data, fragment compare against the rule under sweep
t+2          fabric register of the EBR data, AND within each group of four slices
t+3          AND of the five partial words with the valid vector, encode within groups of eight rules
t+4          priority encode across groups
t+5          ``match_valid``, ``match_hit``, ``match_rule``
===========  ==============================================================================

A rule write updates the valid bit at once and starts a sweep that rewrites bit r of all 512 words of every slice
by read-modify-write. Each slice holds its own 9-bit value and care fragment of the rule and its own copy of the
sweep counter, and all copies step the same schedule. The word written back is the slice's own read data with bit r
replaced by the match of the word address against the fragment, so no address or write data is sent across the die.
Only the start, the rule number and ``issue_phase`` reach every slice. Each slice decodes its column select a cycle
after the write, which is early enough because the first write-back comes three cycles after ``write_valid`` at the
earliest. Synthesis would merge the 17 copies of the rule number into one register, since they have the same
inputs, so they carry ``keep``.

Sweep reads use only the cycles with ``issue_phase`` low, and each word is written back two cycles after its read,
which is again a cycle with ``issue_phase`` low. A search therefore never reads a word in the cycle it is written.
While the sweep runs, rule r's array bit is ignored and a ternary compare of the key against the new value and care
mask stands in for it, fragment by fragment in the slices, so searches see the new rule from the cycle after the
write.

The sweep takes 512 reads, one every second cycle. The first read falls one or two cycles after ``write_valid``
and the last write two cycles after the last read, so ``write_ready`` returns 1,026 or 1,027 cycles after
``write_valid``, inside the 1,088-cycle interval.

Release 2 grew the bank from 64 to 72 rules, which fills every column of the slices, so only ``NUM_RULES`` changed
in ``ofp_pkg`` and ``RULE_W`` followed it to 7 bits. The valid and sweep vectors now meet the slice words at the third
stage instead of the first, which keeps the wrapper's growth at 5% (runs/release-2.0/units.md), and the priority
encode takes nine groups of eight.

ASIC build
~~~~~~~~~~

The macro model holds the rules in registers and compares all of them on the search edge. Three delay stages and
an encoder register bring the result to the same five cycles.

Clock cells
-----------

====================  ========================================  ==========================================
Cell                  ASIC build                                Mapped build
====================  ========================================  ==========================================
``ofp_clock_gate``    ``gclk`` is ``clk`` AND a latch of        ``gclk`` is ``clk``, ``ce`` is ``enable``
                      ``enable`` that is open while ``clk`` is
                      low, ``ce`` is 1
``ofp_clock_div2``    clock gate enabled by ``phase`` or        the mapped clock gate with the same enable
                      reset
====================  ========================================  ==========================================

``ofp_clock_div2`` is one shared file in ``rtl/core``, because it differs between the builds only through the clock
gate it instantiates.

Logic on a gated or divided clock is written ``always_ff @(posedge gclk) if (ce)``, so a flip-flop captures at the
end of exactly the cycles in which the enable is high, in both builds.

``phase`` is 0 in the first cycle after reset and toggles every cycle after that. The divided clock passes the
edges that end phase-1 cycles. It also passes every edge while ``rst_n`` is low, because otherwise a synchronous
reset in the divided domain would never be clocked in. Signals that feed the divided domain must change only at
edges that end phase-0 cycles, so that the gated edge in the ASIC build never races them.

Resources and timing
--------------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed with ``nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context --placer static --freq 67``.

=======================  =====  =====  =====  ===============
Unit                     LUT    FF     EBR    Fmax (MHz)
=======================  =====  =====  =====  ===============
``ofp_tcam`` (mapped)    2,958  3,475  34     139.2
=======================  =====  =====  =====  ===============

LUT is nextpnr's TRELLIS_COMB count. The statistics block is in its own note.
