Clock tree structure
====================

The clock tree stage (``flow/cts.tcl``) was tried on the placed database of
run 008 with several structures before the full flow used it. Each try built
the tree only and measured the rising arrival at every flop and SRAM clock pin
of ``clk`` at the slow corner, without OCV derates, with wires estimated from
the placement (clock wires at M5's resistance). These are estimates: routed
and extracted figures come from the clock latency report of a routed run.

The first try used the tree builder's stock balancing with SLVT buffers and
the SRAM clock pins joined to the nets above their nearest leaf buffers. With
the SDC's derates, ``report_clock_latency`` gave::

   200.2         network latency u_framer.lnk_tx_flit[119]$_DFF_P_/CLK
         561.5 network latency u_staging.u_peer_bank1_hi.rdata[29]$_DFFE_PP_/CLK
   200.2   561.5 latency
           361.3 skew

Its worst path showed why: seven delay buffers at the root (115 ps) that the
builder added to match the clock gates' branches, a gate branch with a tree of
its own below each of the 44 gates, and leaf nets slowed by the SRAMs' 25 fF
clock pins::

   delaybuf_40_clk .. delaybuf_46_clk      seven stages, 15.5 ps each
   clkbuf_7_31__f_clk/Y     15 loads  58.9 fF
   clkbuf_leaf_970_clk/Y                  164.1 ps, input slew 345 ps

===== ============================================== ============================ ===========
Try   Change                                          Flops least/mean/most (ps)  SRAMs (ps)
===== ============================================== ============================ ===========
A     no delay buffers, buffers every 60 um           337.6 / 401.6 / 536.3        384 to 489
B     A with clusters of 30 flops within 40 um        330.3 / 417.7 / 530.1        391 to 477
E     gate insertion delay ignored, clusters 12/25    free flops most 384.6;       n/a
                                                      gated 451.6 mean, 545.6 most
F     gates split into clones of 24 flops             297.9 / 345.8 / 464.2        295 to 367
G     F, ICGx3 clones, tree on the clock ports' nets  301.5 / 333.6 / 441.2        298 to 313
      alone, a BUFx6f of its own for each SRAM
H     G, each clone's flops within 30 um              301.3 / 331.2 / 377.0        293 to 314
J     H, every gate lifted one level                  296.4 / 329.4 / 367.7        293 to 315
J2    H, a gate lifted only from a leaf buffer that   300.7 / 331.3 / 383.0        293 to 314
      also clocks flops
===== ============================================== ============================ ===========

Try J moved gates that the builder had hung at the level above the leaf
buffers two levels up, so at the fast corner neighbouring deframer entries
were clocked 62 ps apart (a hold miss of 13.7 ps between ``g_entry[4]`` and
``g_entry[3]``). J2 lifts a gate only from a leaf buffer that also clocks
flops, and is the structure that the flow uses. Its spread at flops is 82 ps
against the 80 ps limit and its insertion 383 ps against 350 ps, both before
routing: the insertion and skew targets stay open until the routed report.

The SRAMs come 17 to 38 ps ahead of the mean flop, as the specification plans
for the SRAMs' hold time.
