====================================
Run 011 Hand-off Views and Read-back
====================================

Run 011 rebuilt the hand-off views of release 1.0 (run 010's routed block,
with the sign-off run's SPEF at SS and FF) with the early views of commit
0a5d62b. ``make handoff THREADS=4`` ran in the clean clone of the release
at commit 0a5d62b and took 21 min 0 s; the spoiled read-back was run again
at commit ad2160a, whose spoiled case moves both edges of the early view
(2 min 31 s). No input of the block changed: make rebuilt nothing before
the views.

1 Early views
=============

write_timing_model writes the late clock-to-output alone. At release 1.0
the read-back check therefore failed on 29 of 124 figures, all early
clock-to-output, up to 20.4 ps at SS and 11.9 ps at FF later than flat
timing (runs/RELEASE_1.0.rst, section 2). Each model session now measures
the early and late arrival of every clocked output by port, clock and
edge, as the model measures the late one, and scripts/handoff_early_lib.py
writes txnc_slow_early.lib and txnc_fast_early.lib, in which each of the
688 clock-to-output tables of a model is moved by the early less the late
arrival: by up to 22.64 ps at SS and 13.90 ps at FF. The check's model
side reads each corner's pair with read_liberty -max and -min.

2 Read-back
===========

``HANDOFF_CHECK PASS``: 124 of 124 model figures within 0.01 ps of flat
timing at both corners (tolerance 5 ps). The item lines, and the early
clock-to-output rows that failed at the release, follow (difference =
model minus flat, ps).

.. code-block:: text

   outline                                      LEF 249.858 178.470, GDS 249.858 178.470             equal            PASS
   pin shapes                                   820 in LEF, 820 in GDS                               same set         PASS
   pin labels                                   744 labels, 0 off their pin                          all on pin       PASS
   signal pins named in GDS                     0 of 742 without a label                             none             PASS
   model txnc_slow pins                         757 pins, 0 LEF pins missing                         none missing     PASS
   model txnc_fast pins                         757 pins, 0 LEF pins missing                         none missing     PASS
   model txnc_slow_early pins                   757 pins, 0 LEF pins missing                         none missing     PASS
   model txnc_fast_early pins                   757 pins, 0 LEF pins missing                         none missing     PASS
   txnc_func_slow.sdc read-back                 0 warnings or errors                                 none             PASS
   txnc_func_fast.sdc read-back                 0 warnings or errors                                 none             PASS
   txnc_shift_slow.sdc read-back                0 warnings or errors                                 none             PASS
   txnc_shift_fast.sdc read-back                0 warnings or errors                                 none             PASS
   models against flat timing                   0 of 124 figures outside 5.0 ps                      none outside     PASS
   Corner Figure Clock      Ports                                         Flat (ps) Model (ps)     Diff
   slow   early  clk_smp    rxc_*                                            288.33     288.33    +0.00  
   slow   early  clk_fh     fho_data[*]                                      334.29     334.29    +0.00  
   slow   early  clk_apb    apb_prdata[*] apb_pready apb_pslverr irq         179.95     179.95    +0.00  
   slow   early  clk_core   scan_out[0]                                      530.36     530.36    +0.00  
   slow   early  clk_core   scan_out[1]                                      578.19     578.19    +0.00  
   slow   early  clk_core   scan_out[2]                                      573.03     573.03    +0.00  
   slow   early  clk_core   scan_out[3]                                      508.77     508.77    +0.00  
   slow   early  clk_core   scan_out[4]                                      409.42     409.42    +0.00  
   slow   early  clk_core   scan_out[5]                                      455.90     455.90    +0.00  
   slow   early  clk_core   scan_out[6]                                      426.21     426.21    +0.00  
   slow   early  clk_core   scan_out[7]                                      409.29     409.29    +0.00  
   slow   early  clk_fh     scan_out[8]                                      370.57     370.56    -0.01  
   slow   early  clk_fh     scan_out[9]                                      421.25     421.25    +0.00  
   slow   early  clk_smp    scan_out[10]                                     337.44     337.44    +0.00  
   slow   early  clk_apb    scan_out[11]                                     218.75     218.75    +0.00  
   fast   early  clk_smp    rxc_*                                            180.46     180.46    +0.00  
   fast   early  clk_fh     fho_data[*]                                      209.97     209.97    +0.00  
   fast   early  clk_apb    apb_prdata[*] apb_pready apb_pslverr irq          99.33      99.33    +0.00  
   fast   early  clk_core   scan_out[0]                                      332.92     332.92    +0.00  
   fast   early  clk_core   scan_out[1]                                      349.09     349.09    +0.00  
   fast   early  clk_core   scan_out[2]                                      353.26     353.26    +0.00  
   fast   early  clk_core   scan_out[3]                                      300.05     300.05    +0.00  
   fast   early  clk_core   scan_out[4]                                      262.30     262.30    +0.00  
   fast   early  clk_core   scan_out[5]                                      265.77     265.77    +0.00  
   fast   early  clk_core   scan_out[6]                                      255.16     255.16    +0.00  
   fast   early  clk_core   scan_out[7]                                      248.00     248.00    +0.00  
   fast   early  clk_fh     scan_out[8]                                      249.13     249.13    +0.00  
   fast   early  clk_fh     scan_out[9]                                      272.29     272.29    +0.00  
   fast   early  clk_smp    scan_out[10]                                     199.97     199.97    +0.00  
   fast   early  clk_apb    scan_out[11]                                     127.07     127.07    +0.00  
   HANDOFF_CHECK PASS

The spoiled views (tests/cases/handoff_spoiled.tcl: one abstract pin moved
0.1 um, every setup value of the slow model and every clock-to-output of
the slow early view 20 ps more) ended in ``HANDOFF_CHECK FAIL (4
failures)``: pin shapes, pin labels, named pins, and 31 of 124 figures
outside 5 ps (the 16 slow setup figures and the 15 slow early ones). The
early-view generator, given arrivals for one arc only
(tests/cases/handoff_arrivals_partial.txt), stopped with "no measured
arrivals for apb_pready from clk_apb, fall" and wrote nothing.

3 What is not covered
=====================

The early view moves each table by one figure, taken at the model's own
conditions (no port load, the clock port's slew from the block's
constraints). At a load or clock slew far from those, the early driver
delay of the model rests on the late input slew of the output driver, as
write_timing_model computes it; the check compares at zero port delay and
without port loads only.
