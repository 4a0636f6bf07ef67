.. ===========================================================================
.. r10_bre_slice_hold_congestion.rst
.. Slice global route overflow from hold buffers
.. ===========================================================================

=================================================
r10 Slice global route overflow from hold buffers
=================================================

1 Run
=====

The slice was taken through placement, clock tree and global routing with
the flow of commit fab004f (``make slice-groute``, four threads), the rows
cut across the SRAM channels as in r09 and the horizontal layer adjustments
lowered to M2 0.30 and M4 0.15. The lane adder was an intermediate version
of the D7 change, not the one committed, so the run is a trial of the
stages after placement and its netlist figures stand for no commit.

2 Result
========

Placement gave 25,311 cells. The clock tree left setup at +1.0 ps, but hold
repair inserted 6,880 buffers, and the slice grew to 32,669 cells and 53.3%
utilization. Global routing then stopped with 89 of overflow after 50
extra iterations::

  M2              337011        110245           32.71%             1 /  0 / 47
  M4              387535        107637           27.77%             2 /  0 / 37
  Total          1490928        491467           32.96%             5 /  2 / 89

Half of the overflow lies at the mouths of the SRAM channels, where the
hold buffers of the SRAM inputs crowd the top of the band. The rest is a
net over SRAM 1, where the track capacity is zero: a hold buffer for its
``wd_in[67]`` was legalized at x = 67 um, east of the macro, while the pin
is on its west edge.

The tree is unbalanced between gated and free branches. Registers behind
the clock gates are clocked at 100 to 130 ps, free registers and the SRAMs
at about 285 ps::

  126.5 source latency u_access.first_wdata[194]$_DFF_P_/CLK ^
 -285.0 target latency g_subbank[3].u_sram.u_macro/clk ^
 -172.2 hold skew

3 Trials on the same placement
==============================

Two changes to the clock tree stage were tried in scratch copies on the
placed database of this run.

=========================================  ============  ============  ============
Item                                       r10           balance       SRAMs on
                                                         levels        inner nets
=========================================  ============  ============  ============
Hold cells                                 6,880         6,880         4,713
Hold left after repair at FF (ps)          met           met           -58.7
Hold skew (ps)                             -172.2        -172.2        -203.8
=========================================  ============  ============  ============

``-balance_levels`` changed nothing. Hanging the SRAM clock pins on inner
nets of the tree instead of leaves left the SRAM write data short of hold.
Neither was kept. The run of the committed adder (r11) needed far fewer
hold cells and routed.

4 Not checked
=============

No detailed routing or sign-off was run on this netlist.
