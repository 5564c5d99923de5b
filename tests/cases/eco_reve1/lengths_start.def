VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_lengths_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 400000 ) ;
COMPONENTS 16 ;
    - u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 200000 160000 ) N ;
    - u_drive_a sg13g2_buf_1 + PLACED ( 500000 100800 ) N ;
    - u_load_a sg13g2_buf_1 + PLACED ( 520000 300300 ) N ;
    - u_drive_b sg13g2_buf_1 + PLACED ( 100000 50400 ) N ;
    - u_load_b sg13g2_buf_1 + PLACED ( 150000 60480 ) N ;
    - u_drive_c sg13g2_buf_1 + PLACED ( 1050000 300300 ) N ;
    - u_load_c sg13g2_buf_1 + PLACED ( 1100000 300300 ) N ;
    - u_drive_d sg13g2_buf_4 + PLACED ( 600000 340200 ) FN ;
    - u_load_f sg13g2_buf_1 + PLACED ( 700000 330120 ) FS ;
    - u_load_g sg13g2_buf_1 + PLACED ( 650000 370440 ) S ;
    - u_load_h sg13g2_buf_1 + PLACED ( 720000 380000 ) E ;
    - u_load_i sg13g2_buf_1 + SOURCE NETLIST + PLACED ( 560000 300000 ) W ;
    - u_load_e sg13g2_buf_1 + PLACED ( 1150000 100800 ) N ;
    - u_spare_x sg13g2_buf_1 + UNPLACED ;
    - u_fill_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1000000 10080 ) N ;
    - u_fill_2 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1000480 10080 ) FS ;
END COMPONENTS
PINS 1 ;
    - in_e + NET nbr_same + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1199640 120000 ) N ;
END PINS
NETS 3 ;
    - eco_fanout ( u_drive_d X ) ( u_load_f A ) ( u_load_g A ) ( u_load_h A ) + USE SIGNAL
      + ROUTED Metal3 ( 602670 342070 ) ( 722095 * )
      NEW Metal2 ( 700485 331805 ) ( * 342070 ) Via2_YX
      NEW Metal2 ( 651440 342070 ) ( * 372125 )
      NEW Metal2 ( 722095 342070 ) ( * 381440 )
      NEW Metal2 ( 651440 342070 ) Via2_YX
      NEW Metal2 ( 722095 342070 ) Via2_YX ;
    - nbr_grown ( u_drive_c X ) ( u_load_c A ) + USE SIGNAL
      + ROUTED Metal3 ( 1051450 302165 ) ( 1100485 * ) Via2_YX ( * 302395 ) ;
    - nbr_same ( PIN in_e ) ( u_load_e A ) + USE SIGNAL + WEIGHT 2
      + ROUTED Metal3 ( 1199640 120000 ) ( 1150485 * ) VIRTUAL ( 1150485 110000 ) ( * 102895 )
      NEW Metal2 ( 1150485 120000 ) ( * 102895 ) ;
END NETS
END DESIGN
