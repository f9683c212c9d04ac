# Top spares beside the egress formatter
spare_cluster general general {u_egress/}
