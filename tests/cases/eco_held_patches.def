# Written here for the test of the patch reader in flow/eco_apply.tcl
# (make check-eco-patches): three nets in the form that OpenROAD's write_def
# gives. held_net has an M2 and an M1 patch and an M3 patch, touched_net is
# in the touched list, so its patch is not held.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NETS 3 ;
    - held_net ( u_a/_1_ Y ) ( u_b/_2_ A ) + USE SIGNAL
      + ROUTED M2 ( 89613 104643 ) ( 89883 * )
      NEW M1 ( 89883 104643 ) VIA12
      NEW M2 ( 89613 104805 ) RECT ( -23 -9 0 9 )  ;
    - held\[3\] ( u_c/_3_ Y ) ( u_d/_4_ A ) + USE SIGNAL
      + ROUTED M1 ( 89433 107775 ) RECT ( 0 -9 23 9 )
      NEW M3 ( 89433 107868 ) RECT ( -9 -20 9 0 )  ;
    - touched_net ( u_e/_5_ Y ) ( u_f/_6_ A ) + USE SIGNAL
      + ROUTED M2 ( 93249 99711 ) ( 93400 * )
      NEW M2 ( 93249 99711 ) RECT ( -23 -9 0 9 )  ;
END NETS
END DESIGN
