East-west tracks in the top band
================================

The band above the banks is 54.54 um high (die 129.60 um, banks 70.74 um, a
core margin of 2.16 um at each edge). Over the banks, east-west wires can use
only M2, M4 and M6 in the band, because the banks' abstracts block M1 to M6,
M5 and M7 run north-south and M8 carries power. ``make band-tracks`` counts,
at north-south cuts through the band of ``build/prf/placed.odb``, the tracks
of those layers that no supply strap covers, and the signal nets with pins on
both sides of the cut::

    cut                                 x   height     M2     M4     M6  tracks  demand
    middle of u_bank0               54.13    54.54   1220   1136    727    3083     257
    channel west of u_bank1        111.16    54.54   1212   1136    724    3072     550
    middle of u_bank1              168.18    54.54   1220   1136    727    3083     823
    channel west of u_bank2        225.21    54.54   1212   1136    724    3072    1118
    middle of u_bank2              282.23    54.54   1220   1136    727    3083    1271
    channel west of u_bank3        339.25    54.54   1212   1136    724    3072    1055
    middle of u_bank3              396.28    54.54   1220   1136    727    3083     816
    over the RAM column            465.31    28.80    648    600    379    1627      63

The tightest cut is over the middle of bank 2, where 1,271 nets cross 3,083
tracks (41%). Leaving M2 to the cells' own wiring, M4 and M6 give 1,863
tracks, so the crossing nets take 68% of them. Above the context RAMs the
band is 28.8 um high, but only the 63 nets of the pins above the RAM column
cross there.

The demand is a lower bound, since a net that runs east and back counts
once and a route can detour. It comes from a placement with ideal clocks and
no global route, so the figure to judge is the overflow of the first global
route, which has not been run.
