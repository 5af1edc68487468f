# check_floorplan_bad.def: a slice that breaks the floorplan targets
# Bank 1's tag SRAM is not mirrored, bank 3's mask SRAM stands off the east
# edge, a fabric pin is on the south edge and the clock on the north edge,
# the outline is far too large, three of five cells are SLVT, the flop
# has no scan and no chain reaches a scan port.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rca_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 69606 381780 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1249 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1249 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 380430 FS DO 1249 BY 1 STEP 54 0 ;

COMPONENTS 14 ;
- g_bank\[0\].u_bank.u_tag_ram.u_ram fakeram_256x128 + FIXED ( 1080 264840 ) FN ;
- g_bank\[1\].u_bank.u_tag_ram.u_ram fakeram_256x128 + FIXED ( 1080 180840 ) N ;
- g_bank\[2\].u_bank.u_tag_ram.u_ram fakeram_256x128 + FIXED ( 1080 96840 ) FN ;
- g_bank\[3\].u_bank.u_tag_ram.u_ram fakeram_256x128 + FIXED ( 1080 12840 ) FN ;
- g_bank\[0\].u_bank.u_mask_ram.u_ram fakeram_256x128 + FIXED ( 51806 264840 ) N ;
- g_bank\[1\].u_bank.u_mask_ram.u_ram fakeram_256x128 + FIXED ( 51806 180840 ) N ;
- g_bank\[2\].u_bank.u_mask_ram.u_ram fakeram_256x128 + FIXED ( 51806 96840 ) N ;
- g_bank\[3\].u_bank.u_mask_ram.u_ram fakeram_256x128 + FIXED ( 40000 12840 ) N ;
- u_front.valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 1080 ) FS ;
- u_front.inv_a INVx1_ASAP7_75t_SL + PLACED ( 32000 1080 ) FS ;
- u_front.inv_b INVx1_ASAP7_75t_SL + PLACED ( 33000 1080 ) FS ;
- u_front.inv_c INVx1_ASAP7_75t_SL + PLACED ( 34000 1080 ) FS ;
- u_front.buf_a BUFx2_ASAP7_75t_L + PLACED ( 35000 1080 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
END COMPONENTS

PINS 4 ;
- fab_ntf_valid + NET fab_ntf_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 0 ) N ;
- fab_ntf_ready + NET fab_ntf_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 22000 381780 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 34800 381780 ) N ;
- wb_valid + NET wb_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 40000 0 ) N ;
END PINS

NETS 4 ;
- fab_ntf_valid ( PIN fab_ntf_valid ) ( u_front.valid_q D ) ;
- fab_ntf_ready ( PIN fab_ntf_ready ) ( u_front.buf_a Y ) ;
- clk ( PIN clk ) ( u_front.valid_q CLK ) ;
- wb_valid ( PIN wb_valid ) ( u_front.inv_a Y ) ;
END NETS

END DESIGN
