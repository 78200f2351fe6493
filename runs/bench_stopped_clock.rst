.. ====================================================================
.. bench_stopped_clock.rst
.. Bench runs of a core reset through a stopped clock
.. ====================================================================

Core Reset Through a Stopped Clock: Bench Runs
==============================================

These runs cover review row S6 and the cases around it. They were added to
the testbench first and run on the RTL frozen at commit 4dcb51f, where they
fail, before the RTL was changed.

Cases
-----

The bench takes at most twelve runs, so each case follows the reset run of
its domain and fails that run when it fails.

==================  ==================================================================================
Run                 Case added after the existing run
==================  ==================================================================================
``reset_rx``        Port 0's receive clock stops with tags waiting in the crossing FIFO (``rx_tag_ready_0``
                    low), then a core reset, then the clock restarts. One round enables the direction
                    after the restart, one before it, so that the port never sees it disabled. No tag of a
                    frame loaded before the reset may leave, ``rx_tag_valid_0`` stays low while the clock is
                    stopped, ``ts_valid`` stays low until the master is loaded, and frames after the
                    restart give correct tags.
``reset_tx``        The same for ``tx_clk`` in a burst on all four ports: the core reset comes 40 ns after
                    the stop (records stored) or at once (records still in the crossing FIFOs). No record
                    of a frame from before the reset is stored or found by ``MATCH``, and
                    ``TXFIFO_COUNT`` is 0 while the clock is stopped.
``reset_bus``       ``hclk`` stops 0 to 2 edges into a data phase and a core reset follows (a read and a
                    write, six rounds): the transfer ends within 16 ``hclk`` cycles of the restart, a read
                    returns its own register and a write is performed at most once. Then ``hresetn``
                    with a ``MATCH`` write in flight at data-phase edges 0 to 5: two records with one
                    key show whether the write was performed once, not at all or twice.
==================  ==================================================================================

Result on the frozen RTL
------------------------

Verilator, the sign-off tool's command lines, seed 1. ``reset_rx`` and
``reset_tx`` fail; ``reset_bus`` and the nine other runs pass. Lines from
the logs, cut at 120 characters:

.. code-block:: text

   [5562000] MISMATCH rx port 0: tag valid in 7 core cycles while rx_clk_0 was stopped after the core reset
   [6274000] MISMATCH rx port 0: 7 tags of frames loaded before the core reset left after it (first seq 600a)
   [8342000] MISMATCH rx port 0: ts_valid set in 15 results before the master was loaded after the core reset (fir
   [8532000] MISMATCH rx port 0: 14 tags of frames loaded before the core reset left after it (first seq 6050)
   [8532000] %Error: tb.sv:320: Assertion failed in tsu_tile_tb.finish_bench: reset_rx: 5 mismatches
   [21730000] MISMATCH records stored while tx_clk was stopped after the core reset, ports 0 to 3: 3 1 2 1
   [26670000] MISMATCH tx port 0: 4 records found of frames loaded before the core reset (first seq 501f)
   [35302000] MISMATCH tx port 0: 6 records found of frames loaded before the core reset (first seq 506e)
   [35374000] MISMATCH tx port 0: ts_valid set in 2 results before the master was loaded after the core reset (fir
   [37258000] %Error: tb.sv:320: Assertion failed in tsu_tile_tb.finish_bench: reset_tx: 16 mismatches

The bus cases pass on the frozen RTL: a transfer waiting while ``hclk`` is
stopped through a core reset is performed once after the reset, on the
registers as reset, and ends with OKAY. The ``hresetn`` case was performed
once or not at all in every round.

Each check that the frozen RTL does not fail was seen to fail once on a
deliberate fault in a copy of the bench (a wrong expected value, a skipped
master load or enable, a shortened bound), which was then removed.

Not checked
-----------

The ``lost`` flag around the restart and ``ts_valid`` between the master
load and its step reload are not checked. Each round stops its clock for one
length of time (0.4 or 1.0 us), and only port 0's receive direction is used.
Stale tags are told apart by the unique sequenceIds of the fill frames. The
bench cannot see from outside that a backlog sits in the transmit crossing
FIFO when ``tx_clk`` stops; the counts stored at the release on the frozen
RTL (up to 10 a port) show that it did.
