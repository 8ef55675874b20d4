Metal density
=============

Sign-off leaves the kit's density rules out unless the configuration asks
for them, because they are meant to run after fill. They were run once on
the GDS of the release 1.0 layout (commit b6bee98), with ``density = true``
added under ``[decks]`` in a scratch copy of the configuration that was not
committed, and ``signoff run --only drc``. The run took 41 min 53 s. The
layout has no fill.

.. list-table:: global density, whole block
   :header-rows: 1

   * - layer
     - density
     - kit's range
   * - Activ
     - 27.86%
     - 35% to 55%
   * - GatPoly
     - 18.22%
     - at least 15%
   * - Metal1
     - 25.21%
     - 35% to 60%
   * - Metal2
     - 18.96%
     - 35% to 60%
   * - Metal3
     - 21.56%
     - 35% to 60%
   * - Metal4
     - 22.83%
     - 35% to 60%
   * - Metal5
     - 22.08%
     - 35% to 60%
   * - TopMetal1
     - 53.79%
     - 25% to 70%
   * - TopMetal2
     - 1.22%
     - 25% to 70%

Twelve rules failed: the global minimum on Activ (AFil.g), Metal1 to
Metal5 (M1.j to M5.j) and TopMetal2 (TM2.c), and the minimum coverage of
25% in 800 x 800 um windows on Metal1 to Metal5 (M1Fil.h 4 windows, M2Fil.h
20, M3Fil.h 17, M4Fil.h 15, M5Fil.h 12). No maximum was exceeded. Every
shortfall is one that fill cures, and TopMetal2 is drawn only at the ten
supply landings, where the chip's own grid adds its straps.

The kit's fill generator fills inside a seal ring, so it runs on the chip.
The block is handed over without fill, and the integration notes ask the
chip to fill over it with these figures in view. The density rules stay
out of the block's sign-off for that reason, and the check is open at the
block level.
