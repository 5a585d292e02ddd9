Macro supply straps
===================

The first power grid strapped each macro's M4 supply pins with M5 straps at 4 um for each net and
horizontal M6 straps at 10 um, connected M4 to M5, M5 to M6 and M5 up to the M8 mesh. The connectivity
check failed on every macro:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_scheduler.u_context_ram.u_ram/VDD at location (32.660um, 46.224um).
   [WARNING PSM-0039] Unconnected instance u_bank2.u_data0.u_ram/VDD at location (32.660um, 201.984um).
   [WARNING PSM-0039] Unconnected instance u_tracker.u_tag_map.u_ram/VDD at location (61.388um, 25.488um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The vias from M4 to M5 were drawn, but the M5 straps over the macros had no stack up to M8, and some
were missing. The M6 straps of the macro grid lie across the places where the M5 to M8 stacks have to
pass, and pdngen appears to drop such a stack and then the M5 straps left floating. Without the M6
straps, the macro grid's M5 straps stack straight up to M8:

.. list-table::
   :header-rows: 1

   * - Macro grid
     - Macros connected
     - Check
   * - M5 and M6 straps
     - 0 of 14
     - PSM-0069 on VDD
   * - M5 straps, stacked to M8
     - 14 of 14
     - PSM-0040 on VDD and VSS

The rails at the south edge of the keep-out failed the same check in an earlier floorplan. The M1 and
M2 routing blockages over the keep-out start on the rail between the last full row and the first cut
row, and pdngen trimmed that rail, leaving the taps east of the keep-out's west edge unpowered
(``TAP_TAPCELL_ROW_576_7_10483/VDD``). Rows that touch the keep-out's south edge are now cut as well.
