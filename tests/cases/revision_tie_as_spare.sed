s/\\u_ahb_regs\.g_id_version\[2\]\.u_revision\.u_high /spare_r00c00_tiehi9 /g
s/u_ahb_regs\.g_id_version\\\[2\\\]\.u_revision\.u_high/spare_r00c00_tiehi9/g
