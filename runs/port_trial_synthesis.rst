.. ====================================================================
.. port_trial_synthesis.rst
.. Partition trial synthesis and the header window depth
.. ====================================================================

Partition Trial Synthesis
=========================

The partition was synthesized at the three header window depths with the
flow's settings (slang front end, ``-noabc``, empty adder map, LVT/RVT/SLVT at
the slow corner). The counts are those of Yosys's statistics on the mapped
netlist, before scan swap, clock tree and repair.

The following table gives the counts of each run.

============  ========  ======  ===========
HEADER_BYTES  Cells     Flops   Area (um2)
============  ========  ======  ===========
96            41,430    7,121   5,295
128           43,045    7,539   5,531
160           43,702    7,641   5,626
============  ========  ======  ===========

The window depth moves the count by less than 6%, because every byte beyond
the first 64 of a frame is kept in one shared tail store. The partition is
about 1.7 times the planned 24,000 cells at every depth. Most of the excess is
the hold multiplexer in front of each of about 6,000 storage flops (header
words and crossing FIFO entries), since ASAP7 has no enable flop; a per-word
clock gate would remove most of it and is not done.

HEADER_BYTES was set to 96, the depth nearest the planned size. At 96 bytes
IPv6 is parsed only directly after the Ethernet header; every IPv4 stack
without options still fits. The count stays under the size check's ceiling of
1.5 times the configured 48,000 cells.
