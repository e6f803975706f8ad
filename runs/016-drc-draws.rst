DRC on further draws of windows
===============================

The sign-off DRC check runs the kit's deck on 131 of the die's 651 windows,
drawn at random, and ``--seed`` draws others. Runs 012 and 013 saw only the
default draw. Four further draws were run side by side, each with its own
output folder:

::

   signoff run signoff/foulard_hdm.toml --only drc --seed N -j 2 -D layout=COPY --out drc_seedN

Seeds 1 and 2 ran on a copy of the final layout of commit ``bf743a7``
(runs 012 and 013), and seeds 3 and 4 on a copy of the final layout of
commit ``0acc677`` (run 015), which is the layout that run 017 signs off.
The windows' places were read from the clipped GDS that each draw leaves,
by the centre of its cell layers, on a grid of 21 by 31 windows of about
9.9 um.

.. list-table::
   :header-rows: 1

   * - Draw
     - Layout
     - Windows
     - Judged markers
     - Stock markers (rules)
     - Time
   * - seed 1
     - ``bf743a7``
     - 131
     - 0
     - 140,859 (15)
     - 110 min
   * - seed 2
     - ``bf743a7``
     - 131
     - 0
     - 141,880 (15)
     - 111 min
   * - seed 3
     - ``0acc677``
     - 131
     - 0
     - 137,897 (14)
     - 63 min
   * - seed 4
     - ``0acc677``
     - 131
     - 0
     - 141,137 (13)
     - 64 min

Seeds 1 and 2 shared 61 grid places and seeds 3 and 4 shared 60, so the draws are not
uniform. Together the four covered 270 of the 651 grid places, in all 31
rows and 20 of the 21 columns. They fall mostly on the standard-cell
channels and strips, and seldom on the macro columns, where the GDS holds
the macros as black boxes and only the grid and the pin access are drawn.
The map below shows the places covered (``#``), north at the top and the
ADC lanes on the left.

::

   .#..#......#...#....#
   ##..#..####.........#
   ##.....#####........#
   ##.......#.#...#.###.
   ##......#.##...#####.
   ##......#.##....#.#..
   ###.....#.##.........
   .###...#####...##...#
   ####....####....#...#
   #####..#######..#....
   .#####.##########....
   .###....####...#.....
   ####....####...##...#
   ###.....####...##....
   ###.....#.##...##...#
   ##.#....#.##...#....#
   ####......##....#...#
   ####....####...##...#
   ####....####...##...#
   .###....####....#....
   ##.###.####.##.##....
   .##..#.#####.........
   ####....####....#....
   ####....####...##....
   ##.....#.###....#....
   ##......#.##...####..
   ###.......##....###..
   ##........##....####.
   .#......####.......#.
   .#.......###.........
   .#.....#..##.........

No draw found a marker outside the rules that stock blocks break too, so no
flow change was made. The stock markers are in the same rules in every draw
(the via-to-metal rules V2.M3 to V7.M8 AUX.2, M1.S.2, LIG.S.4-5, M4.S.5,
LIG.LISD.S.7, M5.S.5, V0.S.1, M4.S.3, M4.S.4 and GATE.S.1, and one
GATE.ACTIVE.S.4 in seed 1), at about 1,070 per window.

Not covered: 381 grid places were in no draw, most of them over the macros.
The default draw of run 017 adds its own 131 windows.
