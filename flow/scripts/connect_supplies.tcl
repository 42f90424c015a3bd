# Supply connections of cells added since the grid (POST_GLOBAL_PLACE_TCL)

# Port buffers and the scan-out gates arrived after pdngen's global_connect
global_connect
