# Parts of the configuration that the 117.5 and 135 MHz grades share and the 150 MHz derivative does not

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The shift enable's budget, from the mean clock arrival
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
