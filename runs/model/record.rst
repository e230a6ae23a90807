Protocol model runs
===================

``make model`` (``model/protocol/run.sh``) with rumur v2025.02.02 from Debian and gcc 12.4.0, verifiers compiled
with ``-O2 -mcx16``, deadlock detection ``stuck``. The models run on four threads, the copies with one fix
removed on one thread.

Result
------

Release 3.0: ``make model``, run by ``make release`` on a clean clone of ``f6ca7fc``, passes with the same state
counts (table_write 2,434,698, counter_pipeline 178,956, rx_crossing 894,842), and every copy with one fix removed is
caught. Release 3 changes none of the protocols that the models hold.

Release 2.0: ``make model``, run by ``make release`` on a clean clone of ``bad84da`` (the RTL of ``ab8a6d9``), passes. The three models pass
(table_write 2,434,698 states, counter_pipeline 178,956, rx_crossing 894,842), and every copy with one fix removed
is caught. Release 2 leaves the protocols that the models hold as they were, because the split rule counters keep
the counter pipeline's cycles and forwarding.

At commit 7c510db all three models pass, and each of the 24 copies is caught by the check its fix serves. The
whole run took 6 min 21 s on a machine shared with other jobs (load about 16), most of it in compiling the
verifiers. The first run of the two older models alone took 3 min 17 s.

::

   PASS table_write: 2434698 states, 7354198 rules fired, 52 s
   PASS counter_pipeline: 178956 states, 460350 rules fired, 4 s
   PASS rx_crossing: 758664 states, 5997748 rules fired, 18 s
   PASS tw_no_drain: caught "exact hit took another key's instruction" (1319561 states, 3773900 rules fired, 20 s)
   PASS cp_saturated_chain: caught "host operation waited too long" (71148 states, 138476 rules fired, 0 s)
   PASS rx_early_reload: caught "core pointer lies on a frame boundary" (8727 states, 30223 rules fired, 0 s)
   PASS rx_short_board_reset: caught "core took a word outside every committed frame" (512182 states, 3884642 rules fired, 33 s)
   model: all passed

=======================  ============================================  ==========================================
Copy                     Fix removed                                   Caught by
=======================  ============================================  ==========================================
``tw_no_in_place``       same-key write replaces the instruction only  live flow missed
``tw_no_drain``          other-key write clears and drains first       exact hit took another key's instruction
``tw_drain_waits_new``   drain waits only for earlier contexts         drain did not finish in time
``tw_early_unmask``      stand-in held until the last sweep write      RAM-slice TCAM differs from the macro
``tw_rule_instr_early``  rule instruction delay 7, set to 6            rule hit took another rule's instruction
``tw_rule_instr_late``   rule instruction delay 7, set to 8            rule hit took another rule's instruction
``tw_short_interval``    rule interval longer than the sweep           TCAM write while the sweep runs
``cp_no_forward``        forward from the operation one ahead          memories match the reference (invariant)
``cp_read_first``        memory returns a same-edge write              memories match the reference (invariant)
``cp_index_only``        forward compare includes the table            memories match the reference (invariant)
``cp_snap_after_clear``  snapshot taken before the clear               snapshot differs from the count
``cp_saturated_chain``   the loop leaves a free hand-off slot          host operation waited too long
``cp_tight_wait``        wait bound of four divided cycles             host operation waited too long
=======================  ============================================  ==========================================

==========================  ============================================  =============================================
Copy                        Fix or assumption removed                     Caught by
==========================  ============================================  =============================================
``rx_no_toggle_wait``       core takes ``wr_shown`` only on a toggle      core pointer lies on a frame boundary
``rx_early_reload``         RX reloads ``wr_shown`` only once answered    core pointer lies on a frame boundary
``rx_no_undo``              clock reset undoes commits not yet final      clock reset kept a stale or pending commit
``rx_late_clock_reset``     clock reset seen by edge commit delay + 1     clock reset kept a stale or pending commit
``rx_late_full``            full one word early                           RX overwrote a word the core has not released
``rx_release_at_pop``       read crossing follows the read commit         RX overwrote a word the core has not released
``rx_no_roll_back``         core reset returns to the read commit         core took a word out of order
``rx_short_board_reset``    board reset of three core clocks, set to two  core took a word outside every committed frame
``rx_rx_runs_in_clear``     RX domain in reset until the clear settles    commit does not cover exactly the frame's words
``rx_shown_provisional``    handshake carries the final commit            core pointer covers only final frames
``rx_tight_rounds``         progress bound of six, set to five            final commit did not reach the core in time
==========================  ============================================  =============================================

The other checks of the RX crossing model were seen to fail on copies made by hand and not kept in ``run.sh``:
the pointer shown from ``landed[0]`` with both invariants off (core took a word that is not in a final commit), the
write pointer shown with both invariants off and reads held until a word has landed (core took a word of a frame not
committed), no undo with the clock reset check and the final-frames invariant off (core took a word of a stale or
cut frame), the reference's final age one edge short (clock reset undid a final commit), the clock reset loading the
commit from the write pointer (clock reset left the commit off a frame boundary), every word written without its
last flag (frame end differs from its commit), and a late full with the overwrite check off (more frames committed
than the FIFO holds).

History
-------

The first table-write model tagged every instruction with a version, carried the commit, status and drain as
separate one-cycle channels and used the loop distances of the plan. It had not finished after 30 minutes on four
threads, so it was cut down. Instructions now carry only the key or rule contents they were written for, retire is
moved up next to the instruction read, and the sweep is three words long.

That version let the writer act in the cycle of the commit, as the plan describes it. There a delete followed two
cycles later by a write of another key gave a packet that had read the old entry the new instruction, so deletes had
to drain too. The table writer as built probes the slot through the lookup pipeline and writes at T+6 of the probe.
The model was rewritten to that timeline, and with the probe in place a delete needs no drain.

==============================================  ===========  ==========  ==============================
Table-write model                               States       Time        Result
==============================================  ===========  ==========  ==============================
12-cycle table step, versions, no probe         unfinished   > 30 min    cut down
short distances, no probe, deletes drain        1,932,958    48 s        pass, with delete drains
RTL distances, probe, deletes without drain     2,434,698    47 s        pass
==============================================  ===========  ==========  ==============================

Earlier versions of the RX crossing model had four words. With frames of one to three words it had not finished
after ten minutes on four threads (11.6 million states), nor had it with frames of one or two words (13.2 million),
nor with a one-word output buffer as well (6.9 million after five minutes). Two words with frames of one or two
words pass in under 20 s, and ``make model`` runs that size.

The model of commit c6009ce with four words was run by hand outside ``make model``, with ``DEPTH`` set to 4,
``PTR_MOD`` to 8 and ``PTR_BITS`` to 3 and the verifier built as ``run.sh`` builds it. It passes:

::

   No error found.
   24573432 states, 228164872 rules fired in 923s.

Its first synchronizer model let a change arrive at any later edge and dropped a level that went back before it
arrived. That version reported a second board reset whose clear request never reached the RX side, which a two-flop
synchronizer cannot do, so the synchronizers now follow the two flops. Its first hold of the RX domain ended when the
RX side saw the request of any clear fall. That reported a frame begun before the clear of a second board reset and
committed after it, which the activity monitor's wait of 128 RXC edges rules out, so the hold now lasts until the
clear after the latest board reset has settled on both sides.

==============================================  ============  ==========  ==============================
RX crossing model                               States        Time        Result
==============================================  ============  ==========  ==============================
4 words, frames of 1 to 3                       > 11,600,000  > 10 min    cut down
4 words, frames of 1 or 2                       > 13,200,000  > 10 min    cut down
2 words, frames of 1 or 2, without progress     649,728       14 s        pass
2 words, frames of 1 or 2, progress bound 6     758,664       18 s        pass
4 words, frames of 1 or 2, progress bound 6     24,573,432    15 min      pass, by hand
==============================================  ============  ==========  ==============================

With several threads, a copy that breaks two checks reports whichever error a thread meets first, which changed from
run to run for ``cp_read_first``. The copies therefore run on one thread, where the first error is always the same.

Not checked
-----------

- Rumur's liveness property only asks that a good state stays reachable, which a quiet input always allows. Bounded
  waits are therefore checked with counters in the models, and a wait without bound shows up only through them.
- The host counter operation can wait without bound while the loop is saturated with hits. This is a limit of the
  design, listed in the specification, and not fixed.
- The deadlock check (``stuck``) cannot fire in any of the three models, because a clock rule is always enabled. A
  stall shows up only through the wait and progress counters.
- The RX crossing model replaces the Gray copy of the read commit by a value that moves toward the read commit, so
  the copy's jump to zero at a board reset is not checked.
- The models abstract the RTL as the specification lists. Their agreement with the RTL rests on the distances read
  from ``ofp_chain`` and ``ofp_stats``, not on a check against them.
