=====================================
cpe_bank, clock tree and feedthroughs
=====================================

These runs took the partition from global placement through ``make bank-cts``
on the 83.3 x 96.1 um outline (``BANK_DIE_HEIGHT`` = 96.12 um), at eight
threads. Timing is the flow's own after the tree, with the SDC read again
against the built tree, slow and fast corners loaded and the placement wire
estimate (clock wires at M5's resistance).

SRAM clock pins
===============

In the first run the SRAM clock pins were taken off ``clk`` before the tree
and hung afterwards on the nearest leaf whose net name ended in ``_clk``. That
name belongs to the tree that the tree builder makes for the 32 clock gates,
whose eight leaves all stand in the north half. The SRAMs landed on
``clknet_leaf_7_clk`` at y = 63 um, 30 um from their pins::

    10  168.4   39.3   29.8 1238.0 ^ clkbuf_leaf_7_clk/Y (BUFx24_ASAP7_75t_L)
               454.7  182.3 1420.3 ^ u_directory.u_sram0.u_macro/wclk (fakeregfile_128x64)

    Clock clk
     272.93 source latency u_directory.u_sram0.u_macro/rclk ^
    -107.98 target latency u_directory.request_flags[3]$_DFFE_PP_/CLK ^

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    final | 0 | 270 | 0 | +4.3% | -85.705 | -2490.483 | u_directory.u_sram0.u_macro/wdata_in[19]

The SRAMs were clocked 165 ps after the flops that feed them, and hold repair
stopped 86 ps short at their write data. The hook now walks the tree from the
``clk`` pin through buffers only, takes the nets that clock scan flops
directly as the leaves of the register tree, and joins each SRAM to the
nearest of them (8 to 13 um away). Hold then closed with 396 buffers. The
first run of that hook stopped on the tree's dummy loads, whose buffers have
no output net, and these are now passed over.

Feedthrough buffers
===================

With the SRAMs fixed, the worst paths were all feedthroughs (151 endpoints)::

     1    2.8   20.2    5.9  834.1 v evt_w_flags[4] (in)
     2   16.7   13.3   20.8  854.9 v input207/Y (BUFx12f_ASAP7_75t_SL)
     1    5.4   13.9   47.3  902.3 v output286/Y (BUFx12f_ASAP7_75t_SL)
                14.0    0.6  902.9 v evt_e_flags[4] (out)
                            -19.7   slack (VIOLATED)

Every feedthrough had a buffer at each end: two from the placement hook on
the pure feedthroughs (head and status lanes, bank bits), and an input and an
output buffer from ``buffer_ports`` on the buses that the bank also reads
(event, return and take data). The second buffer adds its own delay to that
of the 84 um wire. The placement hook now gives a pure feedthrough one buffer
at its input pin and removes the output buffer of the 76 tapped
feedthroughs, so that one SLVT buffer drives the wire to the far pin. The
placed netlist then met timing before the tree (+0.17 ps after the
placement repair).

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - Feedthrough buffers
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - 1
     - gate-tree leaf, 30 um away
     - two
     - -24.9
     - -11,325
     - -85.2
     - 270
   * - 2
     - register-tree leaf
     - two
     - -19.7
     - -1,622
     - +10.0
     - 396
   * - 3
     - register-tree leaf
     - one
     - -4.6
     - -319
     - +10.0
     - 409

Runs 1 and 3 are ``bank-cts-gate-leaf`` and ``bank-cts-one-buffer`` in the
table of runs. Hold is quoted with the 10 ps margin of the repair, so +10.0
means met.
Run 3 is the clock tree of the routed partition. Its remaining misses are the
head-lane feedthroughs at the placement wire estimate, which averages the
layers. The clock reaches the 2,977 registers at 194.6 to 231.0 ps (mean
210.4 ps, slow corner), and the 148 port registers at 197.0 to 207.6 ps.

Not checked at this stage: extracted parasitics, the fast corner on its own,
and routing.
