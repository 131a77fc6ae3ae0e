# Reference floorplan for flow/check_floorplan.py: the outline, macro block, keep-outs and a few pins
# of each edge, as the floorplan targets want them. Units are nm.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mamey_tex ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195000 150000 ) ;

ROW south asap7sc7p5t 2160 2160 N DO 3531 BY 108 STEP 54 270 ;
ROW west asap7sc7p5t 2160 31320 N DO 846 BY 319 STEP 54 270 ;
ROW channel_west asap7sc7p5t 66760 31320 N DO 240 BY 319 STEP 54 270 ;
ROW channel_east asap7sc7p5t 115320 31320 N DO 240 BY 319 STEP 54 270 ;
ROW east asap7sc7p5t 147160 31320 N DO 845 BY 319 STEP 54 270 ;
ROW north asap7sc7p5t 2160 117480 N DO 3531 BY 112 STEP 54 270 ;

COMPONENTS 8 ;
- u_lattice_gather/g_bank\[0\].u_bank/u_ram fakeram_256x64 + FIXED ( 48960 74400 ) FN ;
- u_lattice_gather/g_bank\[1\].u_bank/u_ram fakeram_256x64 + FIXED ( 80800 74400 ) N ;
- u_lattice_gather/g_bank\[2\].u_bank/u_ram fakeram_256x64 + FIXED ( 97520 74400 ) FN ;
- u_lattice_gather/g_bank\[3\].u_bank/u_ram fakeram_256x64 + FIXED ( 129360 74400 ) N ;
- u_lattice_gather/g_bank\[4\].u_bank/u_ram fakeram_256x64 + FIXED ( 48960 32400 ) FN ;
- u_lattice_gather/g_bank\[5\].u_bank/u_ram fakeram_256x64 + FIXED ( 80800 32400 ) N ;
- u_lattice_gather/g_bank\[6\].u_bank/u_ram fakeram_256x64 + FIXED ( 97520 32400 ) FN ;
- u_lattice_gather/g_bank\[7\].u_bank/u_ram fakeram_256x64 + FIXED ( 129360 32400 ) N ;
END COMPONENTS

PINS 13 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 97476 149964 ) N ;
- tex_valid + NET tex_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 96132 149964 ) N ;
- tex_ready + NET tex_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 96804 149964 ) N ;
- tex_data\[0\] + NET tex_data\[0\] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 98148 149964 ) N ;
- smp_valid + NET smp_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 97140 36 ) N ;
- smp_ready + NET smp_ready + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 97812 36 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 76332 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 75756 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 75180 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 74604 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 74028 ) N ;
- scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 73452 ) N ;
- scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 72876 ) N ;
END PINS

BLOCKAGES 4 ;
- PLACEMENT + PARTIAL 30 RECT ( 65680 116400 ) ( 80800 122880 ) ;
- PLACEMENT + PARTIAL 30 RECT ( 65680 25920 ) ( 80800 32400 ) ;
- PLACEMENT + PARTIAL 30 RECT ( 114240 116400 ) ( 129360 122880 ) ;
- PLACEMENT + PARTIAL 30 RECT ( 114240 25920 ) ( 129360 32400 ) ;
END BLOCKAGES

END DESIGN
