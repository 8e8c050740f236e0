VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunstable_ofdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300240 300240 ) ;

COMPONENTS 12 ;
    - u_grid.u_side_a_layer0.u_macro fakeram7_256x256 + FIXED ( 2160 2160 ) FN ;
    - u_grid.u_side_a_layer1.u_macro fakeram7_256x256 + FIXED ( 55410 2160 ) FN ;
    - u_grid.u_side_b_layer0.u_macro fakeram7_256x256 + FIXED ( 2160 214056 ) S ;
    - u_grid.u_side_b_layer1.u_macro fakeram7_256x256 + FIXED ( 55410 214056 ) FS ;
    - u_sample_buffers.gen_port\[0\].gen_side\[0\].gen_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 88660 2160 ) FN ;
    - u_sample_buffers.gen_port\[0\].gen_side\[0\].gen_bank\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 141910 2160 ) N ;
    - u_sample_buffers.gen_port\[0\].gen_side\[1\].gen_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 211580 2160 ) FN ;
    - u_sample_buffers.gen_port\[0\].gen_side\[1\].gen_bank\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 264830 2160 ) N ;
    - u_sample_buffers.gen_port\[1\].gen_side\[0\].gen_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 88660 214056 ) S ;
    - u_sample_buffers.gen_port\[1\].gen_side\[0\].gen_bank\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 141910 214056 ) FS ;
    - u_sample_buffers.gen_port\[1\].gen_side\[1\].gen_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 211580 214056 ) S ;
    - u_sample_buffers.gen_port\[1\].gen_side\[1\].gen_bank\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 264830 214056 ) FS ;
END COMPONENTS

END DESIGN
