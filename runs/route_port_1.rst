route_port_1: the partition's clock tree, routing and first whole sign-off
==========================================================================

The partition was taken from placement to GDS for the first time, with the tree built by the flow's
tree builder and timing repaired after it against the constraints read again (the port budgets count
from the mean clock arrival, which exists only once the tree stands).

With the platform's first flavour the tree builder put ``core_clk`` 214 to 230 ps from the pin, over
the partition's 200 ps share of the 595 ps budget. SLVT buffers (``CTS_BUF_LIST``) brought it to 158 to
168 ps by the builder's own estimate, and 138 to 178 ps by the timer with the 5% derates; the gated
branches of the FIFO rows arrive some 40 ps apart from the free ones.

Hold repair with a margin of 15 ps inserted 2,787 buffers and stopped at its buffer limit, nearly all
on scan inputs between flops on different branches (the timer checks a scan input's hold whatever
``scan_en`` is). With 8 ps it inserted 717 at the tree and 316 at global routing, and the run routed
with no violation in 17 s of detailed routing.

========================  ==================  ==================
                          HOLD margin 15 ps   HOLD margin 8 ps
========================  ==================  ==================
hold buffers at the tree  2,787 (limit)       717
hold WNS after repair     +11.3 ps            +8.0 ps
utilization after tree    71.4%               67.8%
========================  ==================  ==================

The first whole sign-off of the routed partition failed on two items: 13 descriptor tag bits that the
drain never reads (now listed as unread inputs with their reason) and the four ``scan_out`` ports,
driven straight by the last flop of their chain (every chain now ends in a buffer). The bench runs
that failed in that run had been edited at the same time in the working tree and are not counted.
