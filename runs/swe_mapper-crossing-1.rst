Control crossing around the resets
==================================

The top's synchronized core reset cleared both stages of the control port's done
synchronizer, asynchronously to ``ctrl_clk``, and ``done_synced`` fed the load enable of the 49
held-word flip-flops, the D inputs of ``acc_req`` and ``reg_ack`` and the load enable of the 32
``reg_rdata`` flip-flops without a further register. A core reset near a ``ctrl_clk`` edge at
the end of a read could give an acknowledged word that mixes two reads, or ``reg_ack`` and
``acc_req`` high together, and with a faster ``ctrl_clk`` the next access's held words could
load in part. In the core domain the same reset cleared ``request_synced`` and ``acc_done`` in a
race, so ``perform`` could pulse and reload ``acc_rdata`` while the control side copied it. The
sign-off's crossings check passed only because its reset entry for ``u_core_rst_sync.stage2``
covered every register that the reset reached.

Fix
---

Release 1.6 changes three things in the RTL (``changes/core_reset_crossing.patch``) and the
interface document's Resets to match (Design review, rows 50 to 57):

* ``bit_sync_clear_first``: the core reset clears the first stage of the done synchronizer
  alone, and the second stage has no reset, so the assertion reaches the port's logic through
  one ``ctrl_clk`` stage. ``reg_ack`` can still rise at the first two ``ctrl_clk`` edges after
  the assertion for an access that the core domain had performed, and the minimum length of
  ``core_rst_n`` includes three ``ctrl_clk`` cycles while an access is in progress, so that
  such an acknowledge always comes before the core domain samples the request again.
* ``reg_file``: ``taken`` follows the request without reset, so the reset's clear can only end
  ``perform``, and ``acc_done`` rises one edge after the access, so a reset that cuts the
  access's edge holds it low.
* ``ctrl_port``: ``busy`` holds the port's phase without reset, because the control reset
  clears ``request_seen``, ``acc_req`` and ``reg_ack`` together, and ``acc_req`` rises one edge
  after the held words load, from ``launch``, which the control reset clears before the request
  can rise. An access now takes 140 ns at the rated clocks, about one ``ctrl_clk`` and one
  ``core_clk`` cycle more.

A review of the change from the documents and the patch alone found the control reset's
setup-window case (row 53, shown with a delay model of 400 ps of skew on the reset net, which
wrote 0x0008FFF8 to ``PITCH_RATE``), the control reset of 4 cycles of a fast ``ctrl_clk`` (row
54, every access after it acknowledged early with the previous word at 4.4 ns and below) and
two document faults (rows 55 and 56). ``launch`` and the minimum of 40 ns for ``ctrl_rst_n``
came from it. The delay model is not kept in the tree, and no simulation of the RTL shows the
races of rows 51 to 53, which need unequal clear delays.

Crossings check
---------------

The reset entry now names ``to = ["u_ctrl.u_done_sync.stage1"]``. On a development build of
the RTL before the change (commit 59b5fc1) with that entry, ``signoff run
signoff/swe_mapper.toml --only crossings`` fails::

    FAIL  crossings    9 of 10 items passed, 20 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_rst_sync.stage2 (core_clk) to u_ctrl.u_done_sync.stage2 (ctrl_clk).

On the changed RTL every item passes, ``reset/u_core_rst_sync.stage2`` with one crossing (run
swe_mapper-signoff-11 gives the release's figures).

Benches
-------

``make core-reset-ack`` (``tb/core_reset_ack_tb.sv``) sweeps ``core_rst_n`` in 0.25 ns steps
over a read, a write and a read followed at once by a write at ``ctrl_clk`` periods of 20, 6
and 13.3 ns, and ``ctrl_rst_n`` over an access at 20, 6 and 3.6 ns (verification plan, Control
port around a core reset). On the RTL before the change it fails with 471 misses of the
acknowledge at the last edge, in every sweep and at every clock; with a control reset of 14.4
ns at 3.6 ns it fails with 20 early acknowledges and 10 wrong read words. The halt cases'
``core_reset_ctrl`` follows the new rule, and in it the core reset at offsets 13 and 14 now
leaves ``reg_ack`` rising at the edge that it would have risen at without the reset.

The locked bench keeps the old rule. Its ``resets_min`` fails on the changed RTL at the core
reset offsets 13 to 15, with the locked control master and the port property
``ack_needs_core`` (first lines of a development run with the error limit raised)::

    ERROR 689803.0 ns control port: reg_ack rose while core_rst_n was low
    ERROR 690483.0 ns resets_min: core reset, write, offset 13: PITCH_RATE 0x00000bb8, expected 0x000079d9 (acknowledged before the reset: 0)
    ERROR 692383.0 ns resets_min: core reset,  read, offset 13: the read performed after the reset returned 0x00002f43

No design meets that rule without a register that the port's logic reads asynchronously to
``ctrl_clk``: an acknowledge at edge ``E`` is decided from values held before ``E``, and a reset
that falls between ``E - 1`` and ``E`` can reach them only asynchronously. The failing run also
stops the sign-off's coverage and mutant checks, which need every run to pass. The stand-in
configurations run them on the eleven other entries: coverage passes at both levels, the
partition's mutants pass with 26 of 30 and 15 of 20, and the top's catch 28 of 30 and 13 of 20
against 14 (verification plan, Mutants). The development runs of this record were made in
one development build between commits 59b5fc1 and 475b9d6, and run swe_mapper-signoff-11
repeats every check from a clean checkout.

Not checked
-----------

* Metastability is not simulated, so an acknowledge at the second ``ctrl_clk`` edge after the
  assertion, which the interface document allows, is never seen.
* The single ``ctrl_clk`` stage between the cleared first stage and the port's logic has a
  period less its logic to resolve. No MTBF figure was worked out.
