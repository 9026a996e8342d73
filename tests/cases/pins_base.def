VERSION 5.8 ;
DESIGN sandbar_fe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 343872 151200 ) ;
PINS 5 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10380 42 ) N ;
    - tx_valid[0] + NET tx_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26460 42 ) N ;
    - cell_sync_in + NET cell_sync_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 19212 ) N ;
    - s_axi_awaddr[0] + NET s_axi_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 175980 151158 ) N ;
    - s_axi_awaddr[1] + NET s_axi_awaddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176172 151158 ) N ;
END PINS
END DESIGN
