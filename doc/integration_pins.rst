.. ==========================================================================
.. integration_pins.rst : pin table, generated from the final DEF
.. ==========================================================================
.. Written by scripts/handoff_pins.py (make pin-table). Edit the script,
.. not this file.

.. table:: csr_top signal pins, by edge

   =====  ==============  ======  ====  ======  ===========  ======================  =========
   Edge   Port            Dir     Bits  Layer   Size, um     Position, um            Pitch, um
   =====  ==============  ======  ====  ======  ===========  ======================  =========
   north  smp_data[15:0]  input   16    Metal4  0.20 x 0.72  x = 20.16 to 92.16      4.80
   north  smp_valid       input   1     Metal4  0.20 x 0.72  x = 96.96
   north  smp_mark        input   1     Metal4  0.20 x 0.72  x = 101.76
   north  clk             input   1     Metal4  0.20 x 0.72  x = 2956.32
   south  rec_valid       output  1     Metal4  0.20 x 0.72  x = 2874.72
   south  rec_ready       input   1     Metal4  0.20 x 0.72  x = 2877.12
   south  rec_kind[1:0]   output  2     Metal4  0.20 x 0.72  x = 2879.52 to 2881.92  2.40
   south  rec_last        output  1     Metal4  0.20 x 0.72  x = 2884.32
   south  rec_data[63:0]  output  64    Metal4  0.20 x 0.72  x = 2886.72 to 3037.92  2.40
   west   scan_out[20:0]  output  21    Metal3  0.72 x 0.20  y = 1007.16 to 923.16   4.20
   west   scan_in[20:0]   input   21    Metal3  0.72 x 0.20  y = 1095.36 to 1011.36  4.20
   west   scan_mode       input   1     Metal3  0.72 x 0.20  y = 1099.56
   west   scan_en         input   1     Metal3  0.72 x 0.20  y = 1103.76
   west   ring_out        output  1     Metal3  0.72 x 0.20  y = 1107.96
   west   ring_update     input   1     Metal3  0.72 x 0.20  y = 1112.16
   west   ring_shift      input   1     Metal3  0.72 x 0.20  y = 1116.36
   west   ring_in         input   1     Metal3  0.72 x 0.20  y = 1120.56
   west   rst_n           input   1     Metal3  0.72 x 0.20  y = 1124.76
   west   ring_rst_n      input   1     Metal3  0.72 x 0.20  y = 1128.96
   west   ring_clk        input   1     Metal3  0.72 x 0.20  y = 1133.16
   =====  ==============  ======  ====  ======  ===========  ======================  =========
