Accumulator channel and router violations
=========================================

The floorplan check found the rows between each accumulator pair 13.99 um
wide, under the 14 um minimum. The channel was widened by two placement
sites. Scripts not yet committed; RTL a7c21df.

Detailed routing then left 476 violations, all at x = 50.90 to 50.95 um and
y = 0 to 35 um, the east pin edge of ``u_accum.bank[0].half[0]`` (mirrored):
246 metal spacing, 101 end-of-line, 71 end-of-line keep-out, 47 corner
spacing and 7 shorts. Global routing reported 8 tracks of overflow.

The two-site shift had put that macro's pin edge off the M3 and M5 track
phase it had before. The channel was widened by eight sites instead
(0.432 um, which is 12 M3 and M4 pitches and 9 M5 pitches), so the pins
meet the tracks as they did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two sites
     - Eight sites
   * - Router violations
     - 476
     - 0
   * - Global route overflow (tracks)
     - 8
     - 17 on 17 edges, each with free tracks beside it
   * - Narrowest row gap (um)
     - 13.99
     - 14 or more
