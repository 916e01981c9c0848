bank_tree_1: an SRAM clock tree of its own in the bank
=====================================================

This build ran the bank's tree stage and global route at commit ``bcb204c``
from the release build's placed bank (``3_place.odb``), at four threads, with
the stage commands of the Makefile run by hand. Only
``flow/cgn_bank/settings.tcl`` changed.

Cause
-----

In the release build the bank's sinks spread over 79.9 ps at the tree stage
(SS, late, derated). We traced the clock path of the earliest and latest
sinks of each group, and the spread did not come from the tree builder's
levels but from the SRAM buffers. Each SRAM had a BUFx8 beside its clock pin,
fed from whichever net of the register tree gave it the right latency. Those
nets reached 190 um to the pins at the SRAMs' far corners:

::

   clkbuf_leaf_4_clk           BUFx8   in  122.3 slew  25.6  at 76.2,51.7
   clkbuf_sram_g_map_7_...     BUFx8   in  250.6 slew 220.1  at 99.8,239.6
   g_map\[7\].u_map.u_macro            in  330.9 slew  43.0

The wires loaded the nets they hung on. ``g_map[3]`` sat on ``clk_regs`` and
``g_map[0]`` and ``u_bitmap`` on ``clknet_0_clk_regs``, so the whole ungated
register tree (762 flops) came at 298 to 329 ps, 30 to 40 ps after the gated
flops. ``g_map[2]`` hung on the balance buffer ahead of the
``u_hairpin_lane`` stage 8 gate, whose 32 flops moved to 323 ps. The gate
leaves feeding ``g_map[5]`` and ``g_map[7]`` slowed 30 of the 32 clock gates
of ``u_events``, by up to 15 ps. The SRAMs themselves came at 251 to 331 ps.

Fix
---

The SRAM clock pins are now left off the register tree and get a tree of
their own from the clock port:

- The pins are grouped by the channel they face (within 30 um across and
  90 um along it). This gives ``g_map[0..3]`` and ``g_map[4..7]``, four pins
  each, and ``u_bitmap`` on its own.
- Each group has a trunk from the port, along the port's row and then up the
  channel, with a BUFx16f every 90 um at most. A BUFx16f at the centre of the
  four pins drives a BUFx12 beside each pin.
- The trunk's first buffer is on the port net, which every sink shares.
  Three BUFx16f there made every flop 4.5 ps later, so the first buffer is a
  BUFx12 at most.
- Each group is brought to the flops' mean by BUFx4 delay buffers beside the
  port, never more than 5 ps past it, and then by sizing the first trunk
  buffer down for the rest.

With BUFx12 repeaters the far group came 45 ps after the flops (a stage of
87 um took 54 ps), which BUFx16f brought to 2 ps. The stage log:

::

   SRAM target latency with the trunks 276.7 ps
   SRAM group clkbuf_sram_g_map_0_u_map_u_macro: 4 SRAMs, 0 delay buffers, BUFx4_ASAP7_75t_L first, 1.6 ps off
   SRAM group clkbuf_sram_g_map_4_u_map_u_macro: 4 SRAMs, 0 delay buffers, BUFx10_ASAP7_75t_L first, 2.0 ps off
   SRAM group clkbuf_sram_u_bitmap_u_macro: 1 SRAMs, 6 delay buffers, BUFx4_ASAP7_75t_L first, 0.1 ps off

The tree builder's run, the ungated delay and the common balance are
unchanged, and they made the same two moves as in the release build. The
``u_hairpin_lane`` stage 8 gate's flops now come at 280 to 287 ps.

Result
------

Arrivals are SS late with the 1.05 derate, over every flop and SRAM clock
pin. The tree stage's figures are from its own latency dump (placement
estimates). The global-route figures come from a fresh global route of each
``5_1_grt.odb`` in a separate session, with the stage's layer settings.

============================  ==================  ==================
                              release build       this build
============================  ==================  ==================
tree: flops                   256.6-328.9 ps      260.4-293.0 ps
tree: flop mean               285.7 ps            274.8 ps
tree: SRAM clock pins         251.0-330.9 ps      272.8-281.8 ps
tree: span of sinks           79.9 ps             32.6 ps
tree: span at FF, early       59.7 ps             28.2 ps
global route: flops           263.4-342.7 ps      269.9-312.9 ps
global route: SRAM pins       252.6-339.1 ps      286.0-312.5 ps
global route: span of sinks   90.2 ps             43.1 ps
global route: span FF, early  64.2 ps             39.7 ps
insertion SS, FF (grt)        276.7, 161.9 ps     264.7, 155.5 ps
setup skew report (grt)       227.1 ps            204.9 ps
hold skew report (grt)        128.9 ps            104.3 ps
clock buffers                 594                 609
hold buffers, tree stage      5,064               4,884
hold buffers, global route    111                 71
setup SS (grt)                +14 ps              +16 ps
hold FF, SS (grt)             +16, +38 ps         +10, +32 ps
cells, area (grt)             25,606, 3,631.3     25,391, 3,615.2
============================  ==================  ==================

The clock buffer count leaves out the 346 dummy loads of both trees. The
skew reports take the clock gates' own pins as sinks, so they measure the
gates against their flops and not the window of the sinks. Global route had
no overflow, and the hold repair ended with RSZ-0064 at the 25 ps margin in
both builds.

Open points
-----------

- The left group's first trunk buffer was sized down to BUFx4, and it drives
  62 um of wire. At global route that group came 37 ps after its tree-stage
  figure, while the flops came 12 ps after theirs. The fine step should be
  taken on a buffer beside the port.
- The ungated register tree alone spreads over 28 ps (264.7 to 293.0 ps at
  the tree stage). The ungated delay is still set on the mean of both
  corners.
- Detailed route, the repair after routing, the finish, the views and
  sign-off were not run. So the Liberty view's clock tree paths, the bank's
  sign-off skew and the flat clock report are not known for this build.
