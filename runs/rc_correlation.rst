RC correlation: the route stage's estimate against extraction
=============================================================

The route stage repairs each level on parasitics estimated from its global route.
Every global-route segment takes the resistance and capacitance per micron that ``set_layer_rc`` gives its layer, and every via the resistance of its cut layer.
Placement and the clock tree stage estimate on Steiner trees with one value for every layer (``set_wire_rc``).
The ECO, the final stage and sign-off read what OpenRCX extracts with the platform's rules.
Both levels took their layer values from the platform's ``setRC.tcl``, which was fitted on other designs.
In the fifth pass the extraction of a long M6 and M7 net at the top came out a third above the estimate's capacitance (record "Fifth pass: slew repaired on the extracted wires", section Cause).
This record fits the layer values to the extraction of both levels' routed databases and sets them in each level's load script.

Method
------

``make rc-correlation LEVEL=rps_slice`` (or ``rps_top``) reads a routed database (``RC_DATABASE``, by default the level's ``6_final.odb``) with the level's own load script, and so with the estimate's values as the flow sets them.
It takes the extraction from ``RC_SPEF`` (by default the final stage's ``6_final.spef``), or, with ``RC_SPEF=extract``, extracts the database in the same session with the final stage's commands and rules on 4 threads.
It writes the table to ``build/rc_correlation/LEVEL.txt``.

Every routed signal net counts.
Nets of the clock network, as STA traces it from the clocks, and supply nets are left out.
For each net the script adds up the routed length per layer along the centre lines of the wire's segments and counts its vias per cut layer, from the database.
Router patches are left out, because extraction drops them too.
From the SPEF it takes the net's total resistance (every resistor added up) and its total capacitance, ground and coupling.
The SPEF holds no pin capacitance (``PIN_CAP NONE``), and it is left out of both sides.

The nets are sorted by name, and the even-numbered ones are fitted while the odd-numbered ones are held out.
The fit is a least-squares fit over the fitting nets, with each net weighted by the inverse of its routed length, so that a layer's value is close to its summed extraction over its summed length.
Resistance is fitted with a value per routing layer and a resistance per via for each cut layer.
Capacitance is fitted with a value per routing layer only, because the estimate gives vias no capacitance.
A trial term per via came out under 0.02 fF at the slice, but up to 0.24 fF (V5) at the top, where it took part of M6's value, and it was dropped.
The placement value is fitted separately, as the summed extraction of the long nets (100 um and more) over their summed routed length, vias included.

The script fails with status 2 when the database or SPEF is missing or cannot be read to its end, or when fewer than 98% of the routed signal nets are in the SPEF.
It fails with status 1 when a layer that the level routes signals on has fewer than 20 fitting nets with 1 um or more on it, when fewer than 20 long nets are there to fit the placement value on, when the layer lengths are not independent, or when a fitted value is not positive.
``make rc-correlation-bad LEVEL=rps_slice`` shows each rejection:

.. code-block:: text

   rc-correlation-bad: missing_spef
   rc_correlation: FAIL cannot run: build/rc_correlation/bad/none.spef is missing or unreadable
   rc-correlation-bad: missing_database
   rc_correlation: FAIL cannot run: build/rc_correlation/bad/none.odb is missing or unreadable
   rc-correlation-bad: cut_spef
   rc_correlation: FAIL cannot run: build/rc_correlation/bad/cut.spef: ends inside net _00999_
   rc-correlation-bad: empty_layer
   rc_correlation: FAIL M9 has 0 fitting nets with 1 um or more on it, 20 needed
   rc-correlation-bad: every bad input was rejected

Via resistance is not refitted.
OpenRCX takes each via's resistance from its cut layer in the database, and the platform's ``set_layer_rc -via`` lines put it there, so the extraction repeats the estimate's own values.
The fitted via resistance comes out 1% to 4.5% above them at both levels, and the difference was not traced.
Wire resistance matches the rules' own per-micron values (M2 29.7, M3 31.3, M4 18.0, M5 19.0, M6 11.9, M7 12.5 Ohm/um) to within 1%.

The databases and SPEF files are the final stage's ``6_final.odb`` and ``6_final.spef`` of both levels from a build of ae01165 from an empty build folder, copied into this build folder.
Commit ae01165 differs from release 1.1 (75b6a29) in records and documents only.
The figures before the change come from the scripts of e5d123c run on a checkout of ae01165, and those after from e5d123c.
The same script with ``RC_SPEF=extract`` on the top's ``5_route.odb`` wrote a SPEF identical, apart from its date, to the one that the ECO's first session extracted from that database.

Slice
-----

The slice routes signals on M2 to M5.
21,063 routed signal nets (135,736 um) were read: 19,418 short (under 20 um), 1,570 medium and 75 long (100 um and more).
The fit on the 10,532 fitting nets:

=====  ==========  ===========  ========  ===========  =======  ========  =====  ======
layer  direction   R, estimate  R, fit    C, estimate  C, fit   coupling  nets   length
                   (Ohm/um)     (Ohm/um)  (fF/um)      (fF/um)  (fF/um)          (um)
=====  ==========  ===========  ========  ===========  =======  ========  =====  ======
M2     horizontal  46.23        29.96     0.1845       0.1760   0.069     3,510  17,082
M3     vertical    36.33        31.34     0.1540       0.1653   0.105     4,311  31,984
M4     horizontal  20.31        17.96     0.1894       0.1819   0.111     2,022  13,428
M5     vertical    19.30        18.96     0.1716       0.1537   0.093     391    4,755
=====  ==========  ===========  ========  ===========  =======  ========  =====  ======

The platform's resistance is 54% high on M2 and 16% high on M3.
A first fit without via terms gave this slice's M2 92.6 Ohm/um, three times the rules' value, so the platform's figures, fitted on other designs, probably carry via resistance.
Its capacitance is within 11% on every layer.

Error of the estimate's total against the extraction on the 10,531 held-out nets, in percent of the extraction, with the platform's values and with the fit (sum over the class, mean over its nets, and the 5th and 95th percentile):

======  ======  ========  =====  ======  ===========  =====  ======  ============
class   nets    values    R sum  R mean  R p5, p95    C sum  C mean  C p5, p95
======  ======  ========  =====  ======  ===========  =====  ======  ============
short   9,689   platform  +10.8  +8.7    +1.0, +20.2  -1.8   -0.3    -26.0, +35.2
short           fit       -1.3   -1.3    -1.9, -0.7   -1.4   +0.3    -24.6, +35.3
medium  802     platform  +11.6  +11.8   +2.8, +20.8  -0.4   +0.3    -15.6, +25.6
medium          fit       -1.1   -1.0    -1.8, -0.2   -0.5   +0.3    -16.2, +21.2
long    40      platform  +12.1  +12.2   +8.6, +16.6  +1.4   +2.6    -8.9, +41.7
long            fit       -1.3   -1.2    -1.6, -0.5   +1.7   +2.7    -6.6, +39.4
all     10,531  platform  +11.2  +8.9    +1.0, +20.2  -0.9   -0.3    -25.6, +34.7
all             fit       -1.2   -1.3    -1.9, -0.6   -0.7   +0.3    -24.2, +34.7
======  ======  ========  =====  ======  ===========  =====  ======  ============

The resistance error falls from 11% high to 1% low, and what is left is the vias, which the extraction reads 1% to 4.5% above the estimate's values.
The capacitance error of single nets keeps its spread, about -25% to +35% between the 5th and 95th percentile, because a net's coupling depends on its neighbours, which no per-layer value can know.
The slice's placement estimate, the platform's ``set_wire_rc -signal`` (32.3 Ohm/um, 0.173 fF/um), reads 36% low in resistance and 3% high in capacitance summed over the held-out long nets, and was left as it is.

Top
---

The top routes signals on M2 to M7.
19,194 routed signal nets (525,171 um) were read: 14,466 short, 2,881 medium and 1,847 long.
The fit on the 9,597 fitting nets:

=====  ==========  ===========  ========  ===========  =======  ========  =====  ======
layer  direction   R, estimate  R, fit    C, estimate  C, fit   coupling  nets   length
                   (Ohm/um)     (Ohm/um)  (fF/um)      (fF/um)  (fF/um)          (um)
=====  ==========  ===========  ========  ===========  =======  ========  =====  ======
M2     horizontal  46.23        29.74     0.1845       0.1824   0.111     3,170  51,129
M3     vertical    36.33        31.31     0.1540       0.1563   0.095     4,387  42,955
M4     horizontal  20.31        18.03     0.1894       0.2104   0.155     2,449  55,285
M5     vertical    19.30        18.99     0.1716       0.1709   0.122     1,418  24,018
M6     horizontal  11.86        11.88     0.1761       0.1722   0.094     814    42,515
M7     vertical    12.53        12.51     0.1470       0.1305   0.065     568    44,317
=====  ==========  ===========  ========  ===========  =======  ========  =====  ======

On the 9,597 held-out nets:

======  =====  ========  =====  ======  ===========  =====  ======  ============
class   nets   values    R sum  R mean  R p5, p95    C sum  C mean  C p5, p95
======  =====  ========  =====  ======  ===========  =====  ======  ============
short   7,257  platform  +10.6  +8.8    +1.0, +19.5  -4.7   +0.1    -25.4, +36.8
short          fit       -1.2   -1.3    -2.0, -0.6   -3.1   +1.1    -24.8, +37.9
medium  1,385  platform  +21.7  +20.0   +0.4, +48.7  -2.8   +0.5    -21.9, +41.3
medium         fit       -0.6   -0.5    -1.6, -0.1   -1.2   +2.0    -20.6, +37.0
long    955    platform  +14.7  +12.9   0.0, +43.5   +2.7   +6.3    -22.7, +54.3
long           fit       -0.3   -0.3    -0.6, -0.1   +2.0   +6.0    -24.3, +51.7
all     9,597  platform  +16.2  +10.8   +0.7, +34.0  +0.3   +0.8    -24.7, +39.5
all            fit       -0.6   -1.1    -2.0, -0.2   +0.5   +1.7    -24.4, +39.7
======  =====  ========  =====  ======  ===========  =====  ======  ============

The resistance error falls from 16% high to under 1%.
The capacitance was already right on the sum of the nets, and the fit moves it by 0.2%.
The same values on the top's ``5_route.odb`` with the ECO's extraction of it, a routing that the ECO later replaced and that set no value, give -0.6% summed resistance and -0.1% summed capacitance over its 9,375 held-out nets, +1.0% over the 958 long ones.
Fitted on that database instead, every value stays within 1% except M6's capacitance, 0.181 fF/um (5% higher), so the fit is no closer than that.

What the fifth pass saw is the spread of single nets and not a layer value.
The net of ``place4461`` is routed here as in that record (233.6 um: M5 16.8, M6 117.8, M7 98.6), and it is a held-out net:

===========  ===============================  =========================  =============
figure       extraction                       estimate, platform values  estimate, fit
===========  ===============================  =========================  =============
resistance   3.10 kOhm                        3.10 kOhm                  3.09 kOhm
capacitance  50.5 fF, of it 36.6 fF coupling  38.2 fF                    36.1 fF
===========  ===============================  =========================  =============

It carries 0.216 fF/um, and its coupling, 72% of the total, points to neighbours along most of its length.
The 495 long nets with 75% or more of their length on M6 and M7 range from 0.098 to 0.241 fF/um (5th to 95th percentile, both halves), and a net's error follows its share of coupling (correlation -0.92).
With the fitted values, 5% of the long held-out nets are still 24% or more low in capacitance, and this net is 28% low (24% with the platform's values, since M7 falls by 11%).
The route stage's 10% capacitance and 20% slew margins cover the mean of the nets, not this tail.

Where the levels differ
-----------------------

Resistance agrees between the levels to 1%, since it depends on the wire alone.
Capacitance differs on M4 (0.210 fF/um at the top, 0.182 at the slice) and M5 (0.171 and 0.154), and the coupling makes the difference (on M4 0.155 and 0.111 fF/um).
At the top, M2 to M5 are free only in the channels and strips between the slices, and the higher coupling shows that the top's wires there have more neighbours than the slice's wires among its cells and macros.
The routing density itself was not measured.
Each level therefore takes its own values.

Placement estimate
------------------

Placement and the clock tree stage estimate with ``set_wire_rc -signal``, one value for every layer and no vias.
At the top it is the mean of M6 and M7, 12.2 Ohm/um and 0.162 fF/um, and it is set ahead of the new layer values, so it keeps the platform's figures.
Fitted on the top's long nets:

=================================  ====  ==============  =============
nets of the fitting half           nets  R fit (Ohm/um)  C fit (fF/um)
=================================  ====  ==============  =============
100 um and more                    892   20.07           0.168
100 um and more, 75% on M6 and M7  217   14.90           0.156
=================================  ====  ==============  =============

For the long nets that cross the slices on M6 and M7 it is 18% low in resistance and 4% high in capacitance.
Over all long nets it is 39% low in resistance (held-out sum), because of their vias and their ends on the lower layers.
It was not changed, so that placement and the clock tree stage give the same results as before and the route stage's change can be measured alone.

Values set
----------

Both load scripts set these values (kOhm/um and fF/um, the units of ``set_layer_rc``) after the platform's ``setRC.tcl`` and after their wire estimates:

=====  =========  =========  =========  =========
layer  slice, R   slice, C   top, R     top, C
=====  =========  =========  =========  =========
M2     2.996e-02  1.760e-01  2.974e-02  1.824e-01
M3     3.134e-02  1.653e-01  3.131e-02  1.563e-01
M4     1.796e-02  1.819e-01  1.803e-02  2.104e-01
M5     1.896e-02  1.537e-01  1.899e-02  1.709e-01
M6     --         --         1.188e-02  1.722e-01
M7     --         --         1.251e-02  1.305e-01
=====  =========  =========  =========  =========

The via values, the top's M8 and M9 resistance and both levels' wire estimates are unchanged.
Because both load scripts changed, every stage of both levels runs again from the floorplan.

What was not checked
--------------------

- The effect of the new values on the route stage's repair and timing was not run.
- Clock nets were not fitted. Their wire estimate keeps the platform's M5, and on the global route they take the new layer values like every net.
- The held-out nets come from the same routing as the fitting nets. Only the top was also checked on a second routing (``5_route.odb``).
- The extraction has one corner, the rules' model 0, as the final stage uses.
- Why the fitted via resistance stands 1% to 4.5% above the database's values was not traced.
- The placement estimates were compared on routed length, not on the Steiner length that placement uses.
