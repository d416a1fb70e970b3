# Spare map case for a metal-only change
# spare_00_0 reads a functional net, spare_00_1 drives one, spare_01_1 drives
# a net that reaches nothing else, spare_02_0 reads group 1's tie net,
# spare_03_1 has an input on no net, a functional flop's reset is held by
# spare_01_tie, and group 4 is untouched. In group 5 each flop is held by a
# tie cell of its own, as repair adds them: spare_05_0's reaches nothing
# else, spare_05_1's also holds a functional flop's reset, so only spare_05_0
# is free. spare_map_eco.csv holds the answer.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmem ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 25 ;
    - spare_00_0 sg13g2_nand2_1 + PLACED ( 20160 30240 ) N ;
    - spare_00_1 sg13g2_inv_1 + PLACED ( 22080 30240 ) N ;
    - spare_00_2 sg13g2_nor2_1 + PLACED ( 23520 30240 ) N ;
    - spare_00_3 sg13g2_dfrbpq_1 + PLACED ( 20160 34020 ) FS ;
    - spare_00_tie sg13g2_tielo + PLACED ( 18240 30240 ) N ;
    - spare_01_0 sg13g2_nand2_1 + PLACED ( 120000 30240 ) N ;
    - spare_01_1 sg13g2_inv_1 + PLACED ( 121920 30240 ) N ;
    - spare_01_tie sg13g2_tielo + PLACED ( 118080 30240 ) N ;
    - spare_02_0 sg13g2_nand2_1 + PLACED ( 170400 60480 ) N ;
    - spare_02_1 sg13g2_nor2_1 + PLACED ( 172320 60480 ) N ;
    - spare_02_tie sg13g2_tielo + PLACED ( 168480 60480 ) N ;
    - spare_03_0 sg13g2_inv_1 + PLACED ( 100320 90720 ) N ;
    - spare_03_1 sg13g2_nor2_1 + PLACED ( 101760 90720 ) N ;
    - spare_03_tie sg13g2_tielo + PLACED ( 98400 90720 ) N ;
    - spare_04_0 sg13g2_inv_1 + PLACED ( 60480 75600 ) N ;
    - spare_04_tie sg13g2_tielo + PLACED ( 58560 75600 ) N ;
    - spare_05_0 sg13g2_dfrbpq_1 + PLACED ( 140160 15120 ) N ;
    - spare_05_1 sg13g2_dfrbpq_1 + PLACED ( 140160 18900 ) FS ;
    - spare_05_2 sg13g2_inv_1 + PLACED ( 146400 15120 ) N ;
    - spare_05_tie sg13g2_tielo + PLACED ( 138240 15120 ) N ;
    - spare_05_0_900 sg13g2_tielo + PLACED ( 146400 18900 ) FS ;
    - spare_05_1_901 sg13g2_tielo + PLACED ( 147360 18900 ) FS ;
    - u_core.state_q\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 40320 30240 ) N ;
    - u_core.state_q\[2\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 150240 60480 ) FS ;
    - u_core.next_2 sg13g2_nand2_1 + PLACED ( 60000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( u_core.state_q\[1\]$_DFF_PN0_ CLK ) ( u_core.state_q\[2\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - spare_00_low ( spare_00_tie L_LO ) ( spare_00_0 A ) ( spare_00_1 A ) ( spare_00_2 A ) ( spare_00_2 B )
      ( spare_00_3 RESET_B ) ( spare_00_3 D ) ( spare_00_3 CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 19200 31000 ) ( * 33000 ) ;
    - state_1 ( u_core.state_q\[1\]$_DFF_PN0_ Q ) ( spare_00_0 B ) + USE SIGNAL ;
    - eco_next ( spare_00_1 Y ) ( u_core.next_2 A ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L_LO ) ( spare_01_0 A ) ( spare_01_0 B ) ( spare_01_1 A )
      ( u_core.state_q\[2\]$_DFF_PN0_ RESET_B ) ( spare_02_0 B ) + USE SIGNAL ;
    - spare_01_open ( spare_01_1 Y ) + USE SIGNAL ;
    - spare_02_low ( spare_02_tie L_LO ) ( spare_02_0 A ) ( spare_02_1 A ) ( spare_02_1 B ) + USE SIGNAL ;
    - spare_03_low ( spare_03_tie L_LO ) ( spare_03_0 A ) ( spare_03_1 A ) + USE SIGNAL ;
    - spare_04_low ( spare_04_tie L_LO ) ( spare_04_0 A ) + USE SIGNAL ;
    - spare_05_low ( spare_05_tie L_LO ) ( spare_05_2 A ) + USE SIGNAL ;
    - net900 ( spare_05_0_900 L_LO ) ( spare_05_0 RESET_B ) ( spare_05_0 D ) ( spare_05_0 CLK ) + USE SIGNAL ;
    - net901 ( spare_05_1_901 L_LO ) ( spare_05_1 RESET_B ) ( spare_05_1 D ) ( spare_05_1 CLK )
      ( u_core.state_q\[1\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - state_2 ( u_core.state_q\[2\]$_DFF_PN0_ Q ) ( u_core.next_2 B ) + USE SIGNAL ;
    - next_2 ( u_core.next_2 Y ) ( u_core.state_q\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - state_1_d ( u_core.state_q\[2\]$_DFF_PN0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
