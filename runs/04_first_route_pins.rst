..
   ==========================================================================
   04_first_route_pins.rst : router markers at hand-placed pins
   ==========================================================================

===============================================
Run 04: first detailed route and pin shapes
===============================================

The first detailed route left 336 markers, all at the 112 pins that the
floorplan places by hand (the 110 feedthrough pins and both clocks), three
each:

::

    112 violation type: Width Table
    112 violation type: RightWayOnGridOnly
    112 violation type: Min Area
    [WARNING DRT-9910] 336 violations are left after 13 rounds; this layout does not close.

These pins had been drawn 0.048 um wide, twice the M4 and M5 wire width and
not a width of the layers' width tables, and centred on multiples of
0.048 um, while the M4 and M5 tracks lie at 0.012 um plus multiples of
0.048 um. The pins are now one wire wide (0.024 um) and centred on a track.
The feedthrough starts at x = 5.004 um and steps by five tracks (0.240 um).

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
Router markers             336         0
Worst setup slack (ps)     +22.0       +8.1
Worst hold slack (ps)      +12.2       +12.5
=========================  ==========  ==========

The slacks are those after global routing and repair, at the slow corner.
