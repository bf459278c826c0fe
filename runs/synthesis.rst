Synthesis cell counts
=====================

Both levels are synthesized at the slow corner by ``make synth`` of
``flow/flow.mk``. The counts come from ``flow/scripts/count_cells.tcl`` on
the synthesized netlist of the RTL at commit 5db4956 (the last RTL change);
logic cells are all cells less buffers and tie cells. The top counts its own
cells only, with the partition as a hardened block.

========== ====== ====== ====== ========= =========== ========= =======
level      plan   cells  logic  registers clock gates inverters macros
========== ====== ====== ====== ========= =========== ========= =======
link_port  17,000 16,997 16,257 6,564     17          1,858     3
link_top   15,000 21,121 19,619 6,675     16          4,073     0
========== ====== ====== ====== ========= =========== ========= =======

The partition lands 4% under its plan with ``DESKEW_DEPTH`` at 8. A trial
synthesis of the deskew at other depths gave these logic cells for the
partition:

===== ====== ====== ====== ====== ====== ======
depth 4      6      8      10     12     16
cells 15,915 16,173 16,257 16,632 16,909 17,431
===== ====== ====== ====== ====== ====== ======

Depth 13 would come nearest 17,000 cells. Depth 8 is kept: it accepts 6 words
of lane skew, and the lock rule on init frames 16 idle words apart holds only
up to depth 13.

The top is 41% over its plan of 15,000. Most of the excess is in the
four-entry fabric output stages and the 256-entry route table (1,536 flops
with two 256-to-1 read multiplexers). The first synthesis, before the clock
gates on the 304-bit register banks, gave 30,981 cells; the gates took it to
21,212, since the kit has no enable flop and each enabled register otherwise
needs a multiplexer. The count stays within the sign-off ceiling of 45,000
(1.5 times the 30,000 of the top's limits).
