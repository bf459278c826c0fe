Registers left off the top's scan chains
========================================

Releases 1.2 to 1.3.1 left one or two of the top's registers off every scan
chain, and the chain check passed. Release 1.3.1's equivalence check counts
7,703 registers in the top (lt-so-15), and its chain table in the
integration notes holds 7,701. The partition's counts agree (6,575).

Cause
-----

The top's flow settings listed only ``sg13g2_dfrbp_1`` and
``sg13g2_dfrbpq_1`` with their scan twins, where the partition's list also
holds the drive-2 flops. Synthesis and the repair in the floorplan step size
some registers to ``sg13g2_dfrbpq_2``; the swap after the floorplan and the
second swap before stitching both skipped them, so they stayed plain. The
chain check counted only cells with a scan input pin, and a plain flop has
none, so the count of chained against scan registers still agreed.

Fix
---

* Both levels list all four plain flops of the kit (8034afd).
* The stitch steps of both levels stop with an error on any flip-flop that
  has no scan twin, before they build the chains.
* The chain check takes the kit's edge-triggered cells from the ff groups of
  its Liberty, counts every register of those cells except the spare
  flip-flops, and fails naming each one that is on no chain. Its bad case
  (``make scan-chains-case``) takes one register off its chain, closes the
  chain round it and swaps it to its plain twin.

Registers left out
------------------

Release 1.3.1's base layers are release 1.3's. Rebuilt from commit 0d1cacb
to the top's placement (run sc-2, the partition's final views from the same
rebuild), the new check reads 7,703 registers with 7,701 on the chains, the
counts of release 1.3.1, and names the two::

    FAIL 2 registers are on no chain: u_dispatch.u_input_rsp.head\[263\]$_DFF_P_ (sg13g2_dfrbpq_2),
      u_merge.u_pair_west.pair_valid$_DFF_PP0_ (sg13g2_dfrbpq_2)

The head's flow before the fix, synthesized at 6.667 ns (run sc-1 at
11eb5ad), left eight::

    FAIL 8 registers are on no chain: u_axi_regs.write_strobe\[0\]$_DFFE_PP_, u_stage0.tx_header\[1\]$_DFF_P_,
      u_stage0.tx_valid$_DFF_PP0_, u_stage1.tx_header\[1\]$_DFF_P_, u_stage1.tx_valid$_DFF_PP0_,
      u_stage2.tx_header\[1\]$_DFF_P_, u_stage2.tx_valid$_DFF_PP0_, u_stage3.tx_valid$_DFF_PP0_
      (each sg13g2_dfrbpq_2)

Release 1.2's one register was not traced again.

=============================== ========= ============= ================ ====================
top placement                   registers on the chains check of c5ee628 check of 8034afd
=============================== ========= ============= ================ ====================
release 1.3 rebuilt (sc-2)      7,703     7,701         not run          fails, 2 named
head before the fix (sc-1)      7,703     7,695         passes           fails, 8 named
=============================== ========= ============= ================ ====================

The fixed flow's layouts are counted by the own checks of the release run
(``runs/release.rst``).
