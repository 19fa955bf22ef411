views-4: hand-off views of route-9 and their read-back
======================================================

``make views`` inside route-9's ``make signoff`` at commit 1413648, on the
database after the clock ECO (``build/mdet/closed.odb``) and its GDS, at 7
threads. Each corner was timed in a session with that corner alone loaded,
and the Liberty models were written from an SDC without
``set_driving_cell`` on the clock ports.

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
     - +4.9 / 0
     - +16.7
     - +254.6
     - +8.0
   * - ``shift``
     - +2,129.1
     - +16.7
     - +2,482.7
     - +8.0

The shift mode's setup now includes the ``scan_en`` paths, and its hold
reads the same as the functional mode's, whose worst paths are scan inputs.

.. code-block:: text

   SS, flat extracted block against LEF and Liberty model (ps)
   group      ports flat_setup model_setup  max_diff flat_hold model_hold  max_diff
   equalizer     65      84.9     109.4      31.9      57.1      77.1      24.4
   verdict       14     146.9     175.5      28.6      34.4      57.5      26.6
   decisions     45     328.0     315.8     -14.5      92.5     123.5      32.7
   ahb_in        53     759.3     780.5      21.2      41.6      52.1      16.0
   ahb_out       34    1011.7    1003.6      -8.1     101.8     116.1      16.8

   FF
   equalizer     65     254.6     272.5      21.0      14.5      23.0       9.6
   verdict       14     285.0     307.2      22.9      10.1      19.0       9.7
   decisions     45     419.7     408.7     -11.6      43.2      62.6      20.6
   ahb_in        53     972.9     985.8      12.9      12.6      16.8       7.3
   ahb_out       34    1120.1    1115.2      -4.9      48.5      57.7      10.2

The differences have the causes found in views-1 (no OCV derates in
``write_timing_model``, an ideal clock edge at ``clk``, one clock-to-output
arc an output). The models read up to 31.9 ps more setup and 32.7 ps more
hold slack than flat timing at SS, so hold across the block's edge must be
timed flat (``mdet.v`` with the SPEF). Not run: LVS of ``mdet_pg.v``,
simulation of ``mdet.v`` and a top placed against the LEF.
