====================================
Run 008 Hand-off Views and Read-back
====================================

``make handoff THREADS=2`` built the views of release 1.0 from the routed
database of run 008 and the sign-off run's SPEF into build/handoff in
16 min 35 s, and ran scripts/handoff_check.tcl. The check ended in
``HANDOFF_CHECK FAIL`` on one item: 28 of 124 model figures lie more than
5 ps from flat timing, all of them early (minimum) clock-to-output.

The Liberty model holds one clock-to-output value per output edge, the late
one, so its early clock-to-output reads the late value. Flat timing with the
5% early derate reads 6.6 to 20.7 ps earlier (13 to 21 ps at SS, 7 to 11 ps
at FF). A top that times the hold of the block's outputs from the model
therefore reads it up to 21 ps better than flat timing does, and must time
those paths flat, with the netlist and SPEF, or take that margin. Input
setup and hold and the late clock-to-output of every group equal flat timing
(difference 0.00 ps). The pins of the LEF and the GDS match (820 shapes,
744 labels), both models load with every LEF pin, and the four standalone
constraint files read back with no warning.

The check's lines are given below (difference = model minus flat, ps).

.. code-block:: text

   outline                                      LEF 249.858 178.470, GDS 249.858 178.470             equal            PASS
   pin shapes                                   820 in LEF, 820 in GDS                               same set         PASS
   pin labels                                   744 labels, 0 off their pin                          all on pin       PASS
   signal pins named in GDS                     0 of 742 without a label                             none             PASS
   model slow pins                              757 pins, 0 LEF pins missing                         none missing     PASS
   model fast pins                              757 pins, 0 LEF pins missing                         none missing     PASS
   txnc_func_slow.sdc read-back                 0 warnings or errors                                 none             PASS
   txnc_func_fast.sdc read-back                 0 warnings or errors                                 none             PASS
   txnc_shift_slow.sdc read-back                0 warnings or errors                                 none             PASS
   txnc_shift_fast.sdc read-back                0 warnings or errors                                 none             PASS
   slow   setup  clk_smp    txref_*                                          104.08     104.08    +0.00  
   slow   hold   clk_smp    txref_*                                           -1.13      -1.13    +0.00  
   slow   setup  clk_smp    rx_*                                              55.25      55.25    +0.00  
   slow   hold   clk_smp    rx_*                                              47.80      47.80    +0.00  
   slow   late   clk_smp    rxc_*                                            388.50     388.50    +0.00  
   slow   early  clk_smp    rxc_*                                            288.43     301.61   +13.18  FAIL
   slow   setup  clk_fh     fhi_data[*]                                      125.39     125.39    +0.00  
   slow   hold   clk_fh     fhi_data[*]                                      125.09     125.09    +0.00  
   slow   late   clk_fh     fho_data[*]                                      606.30     606.30    +0.00  
   slow   early  clk_fh     fho_data[*]                                      336.05     352.49   +16.44  FAIL
   slow   setup  clk_apb    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]     133.83     133.83    +0.00  
   slow   hold   clk_apb    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]     -46.30     -46.30    +0.00  
   slow   late   clk_apb    apb_prdata[*] apb_pready apb_pslverr irq         285.20     285.20    +0.00  
   slow   early  clk_apb    apb_prdata[*] apb_pready apb_pslverr irq         181.03     189.59    +8.56  FAIL
   slow   setup  clk_core   scan_in[0]                                       -72.42     -72.42    +0.00  
   slow   hold   clk_core   scan_in[0]                                       128.91     128.91    +0.00  
   slow   late   clk_core   scan_out[0]                                      541.77     541.77    +0.00  
   slow   early  clk_core   scan_out[0]                                      520.22     537.77   +17.55  FAIL
   slow   setup  clk_core   scan_in[1]                                       -12.46     -12.46    +0.00  
   slow   hold   clk_core   scan_in[1]                                        75.40      75.40    +0.00  
   slow   late   clk_core   scan_out[1]                                      591.71     591.71    +0.00  
   slow   early  clk_core   scan_out[1]                                      569.79     587.68   +17.89  FAIL
   slow   setup  clk_core   scan_in[2]                                        37.58      37.58    +0.00  
   slow   hold   clk_core   scan_in[2]                                        30.97      30.97    +0.00  
   slow   late   clk_core   scan_out[2]                                      546.45     546.45    +0.00  
   slow   early  clk_core   scan_out[2]                                      524.89     545.59   +20.70  FAIL
   slow   setup  clk_core   scan_in[3]                                       -66.53     -66.53    +0.00  
   slow   hold   clk_core   scan_in[3]                                       129.89     129.89    +0.00  
   slow   late   clk_core   scan_out[3]                                      556.92     556.92    +0.00  
   slow   early  clk_core   scan_out[3]                                      531.93     546.00   +14.07  FAIL
   slow   setup  clk_core   scan_in[4]                                       -28.60     -28.60    +0.00  
   slow   hold   clk_core   scan_in[4]                                        81.50      81.50    +0.00  
   slow   late   clk_core   scan_out[4]                                      445.29     445.29    +0.00  
   slow   early  clk_core   scan_out[4]                                      425.96     440.86   +14.90  FAIL
   slow   setup  clk_core   scan_in[5]                                        55.66      55.66    +0.00  
   slow   hold   clk_core   scan_in[5]                                        -0.25      -0.25    +0.00  
   slow   late   clk_core   scan_out[5]                                      509.65     509.65    +0.00  
   slow   early  clk_core   scan_out[5]                                      490.10     502.22   +12.12  FAIL
   slow   setup  clk_core   scan_in[6]                                        64.23      64.23    +0.00  
   slow   hold   clk_core   scan_in[6]                                        -8.08      -8.08    +0.00  
   slow   late   clk_core   scan_out[6]                                      444.01     444.01    +0.00  
   slow   early  clk_core   scan_out[6]                                      427.39     443.66   +16.27  FAIL
   slow   setup  clk_core   scan_in[7]                                       -33.17     -33.17    +0.00  
   slow   hold   clk_core   scan_in[7]                                        77.20      77.20    +0.00  
   slow   late   clk_core   scan_out[7]                                      426.80     426.80    +0.00  
   slow   early  clk_core   scan_out[7]                                      407.90     423.03   +15.13  FAIL
   slow   setup  clk_fh     scan_in[8]                                        43.94      43.94    +0.00  
   slow   hold   clk_fh     scan_in[8]                                         6.42       6.42    +0.00  
   slow   late   clk_fh     scan_out[8]                                      360.44     360.44    +0.00  
   slow   early  clk_fh     scan_out[8]                                      338.70     355.40   +16.70  FAIL
   slow   setup  clk_fh     scan_in[9]                                        44.42      44.42    +0.00  
   slow   hold   clk_fh     scan_in[9]                                         5.81       5.81    +0.00  
   slow   late   clk_fh     scan_out[9]                                      422.16     422.16    +0.00  
   slow   early  clk_fh     scan_out[9]                                      406.61     419.37   +12.76  FAIL
   slow   setup  clk_smp    scan_in[10]                                       32.01      32.01    +0.00  
   slow   hold   clk_smp    scan_in[10]                                       23.77      23.77    +0.00  
   slow   late   clk_smp    scan_out[10]                                     369.47     369.47    +0.00  
   slow   early  clk_smp    scan_out[10]                                     353.75     366.71   +12.96  FAIL
   slow   setup  clk_apb    scan_in[11]                                      127.26     127.25    -0.01  
   slow   hold   clk_apb    scan_in[11]                                      -92.31     -92.31    +0.00  
   slow   late   clk_apb    scan_out[11]                                     219.04     219.04    +0.00  
   slow   early  clk_apb    scan_out[11]                                     206.83     215.35    +8.52  FAIL
   fast   setup  clk_smp    txref_*                                          -16.80     -16.80    +0.00  
   fast   hold   clk_smp    txref_*                                           70.77      70.77    +0.00  
   fast   setup  clk_smp    rx_*                                             -25.73     -25.73    +0.00  
   fast   hold   clk_smp    rx_*                                              73.25      73.25    +0.00  
   fast   late   clk_smp    rxc_*                                            225.98     225.98    +0.00  
   fast   early  clk_smp    rxc_*                                            180.52     188.25    +7.73  FAIL
   fast   setup  clk_fh     fhi_data[*]                                       38.51      38.51    +0.00  
   fast   hold   clk_fh     fhi_data[*]                                       91.50      91.50    +0.00  
   fast   late   clk_fh     fho_data[*]                                      390.23     390.23    +0.00  
   fast   early  clk_fh     fho_data[*]                                      208.95     215.79    +6.84  FAIL
   fast   setup  clk_apb    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]      49.15      49.15    +0.00  
   fast   hold   clk_apb    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]      -8.08      -8.08    +0.00  
   fast   late   clk_apb    apb_prdata[*] apb_pready apb_pslverr irq         150.86     150.86    +0.00  
   fast   early  clk_apb    apb_prdata[*] apb_pready apb_pslverr irq          99.77     103.77    +4.00  
   fast   setup  clk_core   scan_in[0]                                       -72.24     -72.24    +0.00  
   fast   hold   clk_core   scan_in[0]                                        98.42      98.42    +0.00  
   fast   late   clk_core   scan_out[0]                                      335.05     335.05    +0.00  
   fast   early  clk_core   scan_out[0]                                      321.71     331.50    +9.79  FAIL
   fast   setup  clk_core   scan_in[1]                                       -30.76     -30.76    +0.00  
   fast   hold   clk_core   scan_in[1]                                        56.57      56.57    +0.00  
   fast   late   clk_core   scan_out[1]                                      358.17     358.17    +0.00  
   fast   early  clk_core   scan_out[1]                                      341.68     350.88    +9.20  FAIL
   fast   setup  clk_core   scan_in[2]                                        -0.63      -0.63    +0.00  
   fast   hold   clk_core   scan_in[2]                                        27.24      27.24    +0.00  
   fast   late   clk_core   scan_out[2]                                      333.94     333.94    +0.00  
   fast   early  clk_core   scan_out[2]                                      317.25     328.22   +10.97  FAIL
   fast   setup  clk_core   scan_in[3]                                       -73.16     -73.16    +0.00  
   fast   hold   clk_core   scan_in[3]                                        98.61      98.61    +0.00  
   fast   late   clk_core   scan_out[3]                                      325.28     325.28    +0.00  
   fast   early  clk_core   scan_out[3]                                      310.78     318.68    +7.90  FAIL
   fast   setup  clk_core   scan_in[4]                                       -54.20     -54.20    +0.00  
   fast   hold   clk_core   scan_in[4]                                        83.71      83.71    +0.00  
   fast   late   clk_core   scan_out[4]                                      282.48     282.48    +0.00  
   fast   early  clk_core   scan_out[4]                                      273.02     281.08    +8.06  FAIL
   fast   setup  clk_core   scan_in[5]                                       -41.39     -41.39    +0.00  
   fast   hold   clk_core   scan_in[5]                                        73.98      73.98    +0.00  
   fast   late   clk_core   scan_out[5]                                      293.24     293.24    +0.00  
   fast   early  clk_core   scan_out[5]                                      285.06     291.66    +6.60  FAIL
   fast   setup  clk_core   scan_in[6]                                       -50.24     -50.24    +0.00  
   fast   hold   clk_core   scan_in[6]                                        81.89      81.89    +0.00  
   fast   late   clk_core   scan_out[6]                                      267.84     267.84    +0.00  
   fast   early  clk_core   scan_out[6]                                      258.44     267.28    +8.84  FAIL
   fast   setup  clk_core   scan_in[7]                                       -69.26     -69.26    +0.00  
   fast   hold   clk_core   scan_in[7]                                        95.01      95.01    +0.00  
   fast   late   clk_core   scan_out[7]                                      255.57     255.57    +0.00  
   fast   early  clk_core   scan_out[7]                                      246.15     254.44    +8.29  FAIL
   fast   setup  clk_fh     scan_in[8]                                       -33.74     -33.74    +0.00  
   fast   hold   clk_fh     scan_in[8]                                        60.58      60.58    +0.00  
   fast   late   clk_fh     scan_out[8]                                      228.04     228.04    +0.00  
   fast   early  clk_fh     scan_out[8]                                      217.35     227.00    +9.65  FAIL
   fast   setup  clk_fh     scan_in[9]                                       -33.49     -33.49    +0.00  
   fast   hold   clk_fh     scan_in[9]                                        60.27      60.27    +0.00  
   fast   late   clk_fh     scan_out[9]                                      258.65     258.65    +0.00  
   fast   early  clk_fh     scan_out[9]                                      248.05     256.05    +8.00  FAIL
   fast   setup  clk_smp    scan_in[10]                                      -42.95     -42.95    +0.00  
   fast   hold   clk_smp    scan_in[10]                                       73.17      73.17    +0.00  
   fast   late   clk_smp    scan_out[10]                                     223.20     223.20    +0.00  
   fast   early  clk_smp    scan_out[10]                                     214.25     221.18    +6.93  FAIL
   fast   setup  clk_apb    scan_in[11]                                       45.06      45.06    +0.00  
   fast   hold   clk_apb    scan_in[11]                                      -23.76     -23.76    +0.00  
   fast   late   clk_apb    scan_out[11]                                     122.04     122.04    +0.00  
   fast   early  clk_apb    scan_out[11]                                     117.71     121.99    +4.28  
   models against flat timing                   28 of 124 figures outside 5.0 ps                     none outside     FAIL
   HANDOFF_CHECK FAIL (1 failures)
