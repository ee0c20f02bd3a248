Partition rebuilt clean, whole sign-off run
===========================================

After the first whole run (port-signoff-1) the partition missed its utilization at 55.6% and the shift-mode fixes had to be shown on a fresh build. The partition was rebuilt from an empty folder (``make clean-port``, then synthesis through ``make final-port`` and ``make views-port-final``) with the flow files of commit 12e7e42, and ``signoff run signoff/wlp_port.toml --out build/signoff/port_full`` was run on it. The verdict was SIGNOFF OPEN with 26 checks passed and only ``record`` open, which the pending list names.

Three changes reduced the cells that layout adds. The tree uses BUFx6f, BUFx8 and BUFx12 without dummy loads (56 um2 less), the chains are stitched again leaf by leaf after the tree, which cut the hold buffers from 3,768 to about 1,500, and the outline script adds 2% for layout growth before it sizes the core. The outline grew from 82.08 x 85.86 um to 82.944 x 86.94 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-1
     - port-signoff-2
   * - Setup slack, SS / TT / FF
     - +41.6 / +117.9 / +156.2 ps
     - +38.6 / +117 / +154 ps
   * - Hold slack, worst
     - +5.9 ps
     - +7.6 ps (FF)
   * - Utilization
     - 55.6%
     - 53.7%
   * - Placed cells, cell area
     - 21,581, 3,687.6 um2
     - 21,868, 3,645.3 um2
   * - Hold buffers
     - about 7% before the re-stitch
     - 3.07% of cell area
   * - core_clk skew at SS
     - 22.4 ps
     - 17.3 ps
   * - Clock-pin slew at TT
     - 33.6 ps
     - 26.4 ps
   * - Power, TT
     - 9.23 mW
     - 8.21 mW
   * - Static IR drop
     - 0.32%
     - 0.19%
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0

Global routing had no overflow and used 25% of the routing resource. The detailed router's violations fell 7,846, 745, 393, 20, 2, 2, 0 over its passes. The DRC deck found no marker beyond the stock rules (12,744 stock markers, counted and not judged), and LVS passed.

The fast-corner hold margin of +7.6 ps is thin, and flat timing at the top may read 4 to 6 ps worse. The scan shift simulation was not run again after the re-stitch. A second whole run on this database with ``--record`` (port-record, ``build/signoff/port_record``) wrote 14 figures to ``runs/signoff.csv`` and passed 26 checks. Its only failure was the pending row for ``record``, under which nothing failed any more::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row wlp_port:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared

The row was removed. No whole run has been made since, so the partition's SIGNOFF PASS is expected but not yet seen.
