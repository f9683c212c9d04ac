# Lane spares: the rounding point after zr, the phase update where the CORDIC's correction
# is added, and the ring node, which will hold the threshold and the flag
spare_cluster rounding rounding {u_datapath/zr_}
spare_cluster compare compare {u_datapath/theta}
spare_cluster register register {u_settings/u_node/}
