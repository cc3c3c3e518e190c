Runs
====

One row per run that decided something. WNS and TNS are setup at SS with 5%
OCV and 30 ps uncertainty, hold is the worst hold slack over SS, TT and FF in
both modes where it was measured. Area is standard-cell area without taps and
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - 01
     - both
     - synthesis
     - 0 (partition), -110 (top), estimates
     - 
     - not run
     - 
     - 
     - 25,268 / 27,355 cells
   * - 02
     - ``ptg_pipe``
     - detailed placement
     - +30.8
     - 0
     - not run
     - 0
     - 
     - 27,441 cells, 51.9% utilization
   * - 03
     - ``towhee_ptg``
     - detailed placement
     - 0.0
     - 0
     - not run
     - 0
     - 
     - 37,310 cells
   * - 04
     - ``ptg_pipe``
     - GDS, whole sign-off (FAIL on slack only)
     - +89.0
     - 0
     - +2.3 func, -97.8 shift
     - 0
     - 0
     - 30,185 cells, 5,251 um2
   * - 05
     - ``towhee_ptg``
     - GDS, whole sign-off without its verdict
     - +60.5
     - 0
     - +11.2 func, +17.0 shift
     - 0
     - 0 router violations
     - 37,407 cells, 5,234 um2
   * - 06
     - both
     - RTL freeze at 32c2fd9
     -
     -
     -
     -
     -
     - coverage 100% / 99.9% lines
   * - 07
     - ``ptg_pipe``
     - GDS, whole sign-off (PASS)
     - +89.0
     - 0
     - +2.3 func, +2.3 shift
     - 0
     - 0
     - 30,184 cells, 5,251 um2
   * - 07
     - ``towhee_ptg``
     - GDS, whole sign-off (capture hold open, tool limit)
     - +46.0
     - 0
     - -444 func on the capture pins, +7.3 shift
     - 0
     - 0
     - 37,424 cells, 5,220 um2
   * - 08
     - both
     - clean-checkout ``make signoff``, whole sign-off (PASS at both levels)
     - +89.0 (partition), +46.0 (top)
     - 0
     - +2.3 (partition), +7.3 (top), capture +31.5 at FF
     - 0
     - 0
     - 30,184 / 37,424 cells, layouts of run 07
   * - 09
     - both
     - release 1.0 (ea3cfce): clean-checkout ``make signoff`` with the release
       bars, views and reports (PASS at both levels)
     - +89.0 (partition), +46.0 (top)
     - 0
     - +2.3 (partition), +7.3 (top), capture +31.4 at FF
     - 0
     - 0
     - 30,184 / 37,424 cells, rebuilt from an empty ``build/``
   * - 10
     - both
     - release 1.0.1 (bc9d7c6): clean-checkout ``make signoff`` with the
       release bars and the settling runs (PASS at both levels)
     - +89.0 (partition), +46.0 (top)
     - 0
     - +2.3 (partition), +7.3 (top), capture +31.4 at FF
     - 0
     - 0
     - 30,184 / 37,424 cells, layouts identical to run 09's
   * - 11
     - ``towhee_ptg``
     - count of the cells that each stage adds, on run 10's stage databases
     -
     -
     -
     -
     -
     - 22,278 synthesized, 36,945 placed, 37,424 final
   * - 12
     - ``towhee_ptg``
     - release 1.1's outline: nine placement trials, trial 8 routed (the
       partition rebuilt, views identical to run 10's)
     - +41.6 at global route, +59.8 routed (trial 8)
     - 0
     - +10.5 at FF, capture +17.1 at FF
     - 0
     - 0
     - 28,107 placed, 31,585 final (trial 8)
   * - 13
     - both
     - release 1.1 (4a1b00d): clean-checkout ``make signoff`` with the
       release bars (PASS at both levels), the partition's layouts identical
       to run 10's and the top's to run 12's trial 10
     - +89.0 (partition), +48.1 (top)
     - 0
     - +2.3 (partition), +4.5 (top), capture +32.4 at FF (flat)
     - 0
     - 0
     - 30,184 / 33,885 cells, top 29,706 placed
   * - 14
     - both
     - the 1.125 GHz grade on run 13's layouts: sign-off timing, flat
       timing, interface clocks and path groups at 888 ps
     - +36.0 (partition), -2.9 (top, ``egr_ready``); interfaces -36.6
       (``egr_ready``) and -72.1 (AXI) with the neighbours' trees
     - -2.9 (top)
     - +2.3 (partition), +4.5 (top)
     -
     -
     - run 13's
   * - 15
     - ``towhee_ptg``
     - the top laid out at 888 ps: five trials, and nine on the placed cells
     - +20.7 at both grades (trial 5, sign-off timing); interfaces +41.5
       (``egr_ready``) and +103.4 (AXI)
     - 0
     - +7.9 (trial 5)
     - 0
     -
     - 30,259 placed, 33,942 final (trial 5)
   * - 16
     - both
     - release 1.2 (de467ad): clean-checkout ``make signoff`` with the
       release bars at both grades; PASS for ``ptg_pipe``, ``ptg_pipe_1125``
       and ``towhee_ptg_1125``; ``towhee_ptg`` stopped out of memory after 25
       checks and passed when run again alone on the same build
     - +89.0 / +36.0 (partition), +20.7 (top, both grades); interfaces
       +41.5 (``egr_ready``) and +103.4 (AXI) at 1.125 GHz
     - 0
     - +2.3 (partition), +7.9 (top), capture +32.4 at FF (flat)
     - 0
     - 0 (221 of 1,102 windows at the top)
     - 30,184 / 33,942 cells, top 30,259 placed
   * - 17
     - ``towhee_ptg``
     - the top laid out again: the setup repair's spare buffers out at
       placement, a shift-mode ECO and power recovery on the routed layout;
       sign-off of both top configurations with ``--record`` (PASS)
     - +38.6 / +21.6 (top); interfaces +26.1 (``egr_ready``) and +72.4 (AXI)
       at 1.125 GHz
     - 0
     - +6.7 (top), capture +9.7 at FF in the shift mode
     - 0
     - 0 (221 of 1,102 windows at the top)
     - 28,544 placed, 32,716 final (top); own power 8.208 / 8.696 mW
   * - 18
     - both
     - release 1.2 (7333b42): clean-checkout ``make signoff`` with the
       release bars at both grades, exit 0 after 4,491 s; SIGNOFF PASS for
       all four configurations, every project check passed
     - +89.0 / +36.0 (partition), +38.6 / +21.6 (top); interfaces +26.1
       (``egr_ready``) and +72.4 (AXI) at 1.125 GHz
     - 0
     - +2.3 (partition), +6.7 (top), capture +9.7 at FF (shift, sign-off)
     - 0
     - 0 (221 of 1,102 windows at the top)
     - 30,184 / 32,716 cells, top 28,544 placed; own power 8.208 / 8.696 mW
   * - 19
     - both
     - release 1.2.1 (0411240): the reset faults and the exception mended,
       both levels laid out again at 888 ps; clean-checkout ``make
       signoff`` with the release bars at both grades: SIGNOFF PASS for all
       four, exit 2 after 10,085 s on ``make reports`` (one port buffer of
       the placed top 20.11 um from its pin, over 20 um)
     - +80.1 / +27.1 (partition), +39.3 / +14.1 (top); interfaces +21.1
       (``egr_ready``) and +49.2 (AXI) at 1.125 GHz
     - 0
     - +7.5 (partition), +7.9 (top), capture +7.9 at FF (shift, sign-off)
     - 0
     - 0 (221 of 1,102 windows at the top)
     - 30,965 / 33,710 cells, top 28,699 placed; own power 8.188 / 8.676 mW
   * - 20
     - both
     - release 1.2.2 (f537aee): the top's port buffers measured again after
       legalization; clean-checkout ``make signoff`` with the release bars
       at both grades: SIGNOFF PASS for all four, every project check
       passed, exit 0 after 5,225 s
     - +80.1 / +27.1 (partition), +29.8 / +22.0 (top); interfaces +21.0
       (``egr_ready``) and +48.4 (AXI) at 1.125 GHz
     - 0
     - +7.5 (partition), +7.3 (top), capture port at FF (shift, sign-off)
     - 0
     - 0 (221 of 1,102 windows at the top)
     - 30,965 / 33,708 cells, top 28,699 placed; own power 8.188 / 8.676 mW
