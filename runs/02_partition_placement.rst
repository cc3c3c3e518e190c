Run 02: partition placement
===========================

The partition was placed through detailed placement with scan flops swapped
and four chains stitched, at 0.941 ns with 5% OCV and 30 ps uncertainty at
SS (`make place-pipe`), on the depth-4 netlist of 25,299 cells.

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Overflow
     - Utilization
     - Cells
   * - 136.944 x 85.59
     - 3_3 detail place
     - +30.2
     - 0
     - 0
     - 47.7%
     - 27,427
   * - 131.166 x 82.08
     - 3_3 detail place
     - +30.8
     - 0
     - 0 (busiest spot 106%)
     - 51.9%, 1.598:1
     - 27,441

The first core was sized for depth 6 and failed the utilization target of
the layout check (``FAIL utilization 47.7% (target 52)``). Resizing it from
the depth-4 placed area brought utilization to 51.9% at 1.598:1 with no loss
of slack. The worst path runs in capture, from ``c0_data[512]`` to
``c1_latency``. Two resyntheses gave identical results, so the flow repeats.

The partition is 131.2 x 82.1 um against the plan's 124 x 78 um, because the
placed area at 52% needs it. Clock tree, hold repair and routing were not run.
