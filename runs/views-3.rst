views-3: hand-off views of route-5 and their read-back
======================================================

``make views`` in route-5's build folder at commit 8365e75, on the database
after the clock slew ECO (``build/mdet/closed.odb``) and its GDS, at 7
threads, beside the sign-off run. Each corner was timed in a session with
that corner alone loaded, and the Liberty models were written from an SDC
without ``set_driving_cell`` on the clock ports.

.. code-block:: text

   views_check_lef: 249 signal pins (124 north), VDD 11 and VSS 12 M9 shapes,
     obstruction rectangles M1 1, M2 1, M3 1, M4 251, M5 126, M6 1, M7 1, M8 14,
     M9 0, M8 13.0% of the die
   views_check_lef: PASS
   views_check_lef: FAIL, 11 problems        (tests/cases/views/bad_abstract.lef)

.. list-table:: Worst slack (ps) and total negative slack (ps), extracted, one corner a session
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``func``
     - +5.6 / 0
     - +11.9
     - +272.9
     - +1.3
   * - ``shift``
     - +2,484.9
     - +22.2
     - +2,695.2
     - +8.3

SS hold reads +11.9 ps here and +13.5 ps in the flow's report, which loads
both corners in one session; the sign-off figure is the one to use.

.. code-block:: text

   SS, flat extracted block against LEF and Liberty model (ps)
   group      ports flat_setup model_setup  max_diff flat_hold model_hold  max_diff
   equalizer     65     110.4     134.9      32.5      31.8      56.3      24.5
   verdict       14     176.3     203.8      27.5      14.0      37.2      24.3
   decisions     45     353.1     340.5     -14.7      84.1     105.6      32.4
   ahb_in        53     734.9     757.1      22.2      36.5      46.1      14.6
   ahb_out       34    1028.9    1020.8      -8.1      99.3     113.4      16.2

   FF
   equalizer     65     272.9     290.4      21.2      10.5      19.1       9.8
   verdict       14     276.7     298.8      22.1       8.0      16.7       8.7
   decisions     45     431.3     420.5     -11.2      37.6      55.7      20.2
   ahb_in        53     945.2     959.1      13.9      10.3      14.1       6.6
   ahb_out       34    1124.8    1120.2      -4.9      46.4      55.5       9.8

The differences are beyond a few ps and have the causes found in views-1:
``write_timing_model`` leaves out the OCV derates, the model's clock starts
from an ideal edge at ``clk``, and each output has one clock-to-output arc
taken from its latest path. The models read up to 32.5 ps more setup and
32.4 ps more hold slack than flat timing at SS, so hold across the block's
edge must be timed flat (``mdet.v`` with the SPEF). No port path passes
through the SRAM, so none of these figures rests on its typical-only model.
Not run: LVS of ``mdet_pg.v``, simulation of ``mdet.v`` and a top placed
against the LEF.
