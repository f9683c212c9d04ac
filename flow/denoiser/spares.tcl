# Denoiser spares in the butterfly strip
spare_cluster general general {u_datapath/}
