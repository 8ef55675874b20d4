Zelkova-RAE integration notes
=============================

These notes give what the chip top must provide and what it receives. The
behaviour at the ports and registers is specified in the Zelkova-RAE
interface document, and the outline, macro places and tap landings in the
Zelkova-RAE floorplan document.

Requirements on the chip
------------------------

``ctl_clk`` must be ``clk`` divided by two, with every rising edge of
``ctl_clk`` arriving at the block's pin 0 to 0.6 ns after the rising edge of
``clk`` that it follows, at every corner. The block's constraints time every
path between the two clocks over that window, so an edge outside it is not
covered by sign-off.

In scan shift mode both clock pins carry the same 25 MHz scan clock, and
``scan_en`` and ``test_mode`` are held at 1.

Each reset pin must stay low for at least its minimum length (8 ``clk``
cycles for ``rst_n``, 8 ``ctl_clk`` cycles for ``ctl_rst_n``), with both
clocks running.

Supply enters only through the ten TopMetal2 landings at the positions given
in the floorplan document, which the chip's grid must land on. The block has
no supply ring and no other supply pin. The static drop inside the block is
held to 2% per rail and 1.5% at any clock-tree buffer at 1.25 times
power-virus power. The chip's own drop to the landings adds to these, so the
chip's share of the budget is what remains of its own limit.

Port budgets
------------

The block's timing assumes these external delays, counted from the mean clock
arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - pixel stream (``s_axis_*``)
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - result record (``res_*``) and ``irq``
     - ``clk``
     - 4.25 ns
     - 4.25 ns
   * - control port (``s_axil_*``)
     - ``ctl_clk``
     - 7.7 ns
     - 7.7 ns
   * - scan ports, shift mode
     - scan clock
     - 10 ns
     - 10 ns

Every port is driven from an ``sg13g2_buf_4`` and loaded with 10 fF in
the block's sign-off. ``s_axis_tready`` depends on ``s_axis_tlast`` through
two gates in the same cycle, which the pixel-stream budgets cover.

Hand-off
--------

The pin order, with each pin's edge, layer and position, is written by the
floorplan stage to ``build/zelkova_rae/2_floorplan/pin_order.txt``. The GDS,
abstract, timing model, SPEF, netlist, constraints and IR maps are built from
the routed database, which does not exist yet.
