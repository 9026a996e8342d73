# Faults planted in an otherwise placed base floorplan:
#   the cell buffer of link 2 is placed R0, so buffers 2 and 3 both face west
#   a tap cell stands in the pin channel of links 0 and 1, on a row under it
#   rx_data[0] is on the north edge
#   a VSS strap runs on M5
#   no scan chain is stitched
# All else is left out, so the pin order and full scan fail as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sandbar_fe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 343872 151200 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6288 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 6288 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 18846 99900 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - g_link\[0\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 2160 65040 ) FN ;
    - g_link\[10\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 303952 65040 ) FN ;
    - g_link\[11\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 324992 65040 ) N ;
    - g_link\[1\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 23200 65040 ) N ;
    - g_link\[2\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 50440 65040 ) N ;
    - g_link\[3\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 71480 65040 ) N ;
    - g_link\[4\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 88200 65040 ) FN ;
    - g_link\[5\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 109240 65040 ) N ;
    - g_link\[6\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 217912 65040 ) FN ;
    - g_link\[7\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 238952 65040 ) N ;
    - g_link\[8\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 255672 65040 ) FN ;
    - g_link\[9\].u_cell_buffer.u_sram.u_macro fakeram_256x128 + FIXED ( 276712 65040 ) N ;
    - g_queue\[0\].u_queue_manager.u_sram.u_macro fakeram7_256x32 + FIXED ( 42080 107040 ) N ;
    - g_queue\[1\].u_queue_manager.u_sram.u_macro fakeram7_256x32 + FIXED ( 125960 107040 ) FN ;
    - g_queue\[2\].u_queue_manager.u_sram.u_macro fakeram7_256x32 + FIXED ( 293432 107040 ) FN ;
    - u_route_table_high.u_sram.u_macro fakeram_256x64 + FIXED ( 138640 65040 ) N ;
    - u_route_table_low.u_sram.u_macro fakeram_256x64 + FIXED ( 138640 107040 ) N ;
    - tap_in_channel TAPCELL_ASAP7_75t_R + PLACED ( 20034 99900 ) N ;
    - sync_first DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 18900 ) N ;
    - sync_second DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 19170 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -600 -73440 ) ( 600 73440 ) + FIXED ( 10260 75600 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -600 -73440 ) ( 600 73440 ) + FIXED ( 4860 75600 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 187116 151158 ) N ;
    - rx_valid[0] + NET rx_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2460 42 ) N ;
    - rx_start[0] + NET rx_start[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2700 42 ) N ;
    - rx_data[31] + NET rx_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2940 42 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 10380 151158 ) N ;
    - cell_sync_in + NET cell_sync_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 19212 ) N ;
    - cell_sync_out + NET cell_sync_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 343830 19212 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT RECT ( 18880 65040 ) ( 23200 149040 ) ;
    - PLACEMENT RECT ( 39920 107040 ) ( 42080 149040 ) ;
    - PLACEMENT RECT ( 67160 65040 ) ( 71480 149040 ) ;
    - PLACEMENT RECT ( 104920 65040 ) ( 109240 149040 ) ;
    - PLACEMENT RECT ( 134320 65040 ) ( 138640 149040 ) ;
    - PLACEMENT RECT ( 234632 65040 ) ( 238952 149040 ) ;
    - PLACEMENT RECT ( 272392 65040 ) ( 276712 149040 ) ;
    - PLACEMENT RECT ( 301792 107040 ) ( 303952 149040 ) ;
    - PLACEMENT RECT ( 320672 65040 ) ( 324992 149040 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 341712 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 341712 2430 )
      NEW M9 1200 + SHAPE STRIPE ( 10260 2151 ) ( 10260 149049 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 341712 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 341712 2160 )
      NEW M9 1200 + SHAPE STRIPE ( 4860 2151 ) ( 4860 149049 )
      NEW M5 1200 + SHAPE STRIPE ( 14000 2160 ) ( 14000 149040 ) ;
END SPECIALNETS
NETS 3 ;
    - cell_sync_in ( PIN cell_sync_in ) ( sync_first D ) + USE SIGNAL ;
    - sync_between ( sync_first QN ) ( sync_second D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( sync_first CLK ) ( sync_second CLK ) + USE CLOCK ;
END NETS
END DESIGN
