instance,cell,cluster,use
spare_50_mux2,sg13g2_mux2_1,50,holds PADDED_WORDS at 65535 (u_stream_out.padded_gray[15] D)
