# ============================================================================
# request_decoder.common.toml : macros, scan, listed structure and supply feeds
# ============================================================================

# Shared by the A0 and B0 configurations, since the ECO changes neither the
# logic nor the power grid.

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after global placement"

# ============================================================================
# Constant outputs and unread inputs
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["media0_data[138]", "media0_data[137]", "media0_data[136]", "media0_data[135]",
          "media0_data[134]", "media0_data[133]", "media0_data[132]", "media0_data[131]",
          "media0_data[130]", "media0_data[129]", "media0_data[128]",
          "media1_data[138]", "media1_data[137]", "media1_data[136]", "media1_data[135]",
          "media1_data[134]", "media1_data[133]", "media1_data[132]", "media1_data[131]",
          "media1_data[130]", "media1_data[129]", "media1_data[128]",
          "media2_data[138]", "media2_data[137]", "media2_data[136]", "media2_data[135]",
          "media2_data[134]", "media2_data[133]", "media2_data[132]", "media2_data[131]",
          "media2_data[130]", "media2_data[129]", "media2_data[128]",
          "media3_data[138]", "media3_data[137]", "media3_data[136]", "media3_data[135]",
          "media3_data[134]", "media3_data[133]", "media3_data[132]", "media3_data[131]",
          "media3_data[130]", "media3_data[129]", "media3_data[128]"]
reason = "reserved bits 138:128 of the media beat are zero"

[[allow]]
what   = "constant_output"
names  = ["miss_data[95]", "miss_data[94]", "miss_data[93]", "miss_data[92]", "miss_data[91]", "miss_data[90]",
          "miss_data[89]", "miss_data[88]", "miss_data[87]", "miss_data[86]", "miss_data[85]", "miss_data[84]",
          "miss_data[83]", "miss_data[82]", "miss_data[81]", "miss_data[80]", "miss_data[79]", "miss_data[78]",
          "miss_data[77]", "miss_data[76]", "miss_data[75]", "miss_data[74]", "miss_data[73]", "miss_data[72]",
          "miss_data[71]", "miss_data[70]", "miss_data[69]", "miss_data[68]", "miss_data[67]", "miss_data[66]",
          "miss_data[65]", "miss_data[64]", "miss_data[63]", "miss_data[62]", "miss_data[61]", "miss_data[60]",
          "miss_data[59]", "miss_data[58]", "miss_data[57]", "miss_data[56]", "miss_data[55]", "miss_data[54]",
          "miss_data[53]", "miss_data[52]", "miss_data[51]", "miss_data[50]", "miss_data[49]", "miss_data[48]",
          "miss_data[47]", "miss_data[46]"]
reason = "reserved bits 95:46 of the miss word are zero"

[[allow]]
what   = "constant_output"
names  = ["completion_data[3]", "completion_data[2]", "completion_data[63]", "completion_data[62]", "completion_data[61]", "completion_data[60]",
          "completion_data[59]", "completion_data[58]", "completion_data[57]", "completion_data[56]", "completion_data[55]", "completion_data[54]",
          "completion_data[53]", "completion_data[52]", "completion_data[51]", "completion_data[50]", "completion_data[49]", "completion_data[48]",
          "completion_data[47]", "completion_data[46]", "completion_data[45]", "completion_data[44]", "completion_data[43]", "completion_data[42]",
          "completion_data[41]", "completion_data[40]", "completion_data[39]"]
reason = "NACK reasons are 1 to 3, so reason bits 3:2 are zero, and bits 63:39 are reserved zero"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["fill_data[95]", "fill_data[94]", "fill_data[93]", "fill_data[92]", "fill_data[91]", "fill_data[90]",
          "fill_data[89]", "fill_data[88]", "fill_data[87]", "fill_data[86]", "fill_data[85]", "fill_data[84]",
          "fill_data[83]", "fill_data[82]", "fill_data[81]", "fill_data[80]", "fill_data[79]", "fill_data[78]",
          "fill_data[77]", "fill_data[76]", "fill_data[75]", "fill_data[74]", "fill_data[73]", "fill_data[72]",
          "fill_data[71]", "fill_data[70]", "fill_data[69]", "fill_data[68]", "fill_data[67]", "fill_data[66]"]
reason = "reserved bits 95:66 of the fill word are ignored"

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers sit on word addresses, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["axil_wdata[10]", "axil_wdata[11]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]",
          "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]",
          "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]",
          "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
          "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "no register of the map holds a writable bit there, and an unmapped bit ignores writes"

# ============================================================================
# Power
# ============================================================================

# Supply feeds at the chip bump sites, generated by scripts/bump_sources.tcl
# from the power grid (4_power_grid.odb). Do not edit by hand.
#
# Bump array 40 um square, VDD and VSS alternating, 16 um pads.
# Sites (net, x, y in um, straps under the pad):
#   VDD    7.760   10.200  2
#   VSS    7.760   50.200  2
#   VDD    7.760   90.200  2
#   VSS    7.760  130.200  2
#   VSS   47.760   10.200  3
#   VDD   47.760   50.200  3
#   VSS   47.760   90.200  3
#   VDD   47.760  130.200  3
#   VDD   87.760   10.200  3
#   VSS   87.760   50.200  3
#   VDD   87.760   90.200  3
#   VSS   87.760  130.200  3
#   VSS  127.760   10.200  3
#   VDD  127.760   50.200  3
#   VSS  127.760   90.200  3
#   VDD  127.760  130.200  3
#   VDD  167.760   10.200  3
#   VSS  167.760   50.200  3
#   VDD  167.760   90.200  3
#   VSS  167.760  130.200  3
#   VSS  207.760   10.200  3
#   VDD  207.760   50.200  3
#   VSS  207.760   90.200  3
#   VDD  207.760  130.200  3

[power]
sources.VDD = [
  ["M9",   14.010,    3.800],
  ["M9",   14.010,    7.000],
  ["M9",   14.010,   10.200],
  ["M9",   14.010,   13.400],
  ["M9",   14.010,   16.600],
  ["M9",    9.010,    3.800],
  ["M9",    9.010,    7.000],
  ["M9",    9.010,   10.200],
  ["M9",    9.010,   13.400],
  ["M9",    9.010,   16.600],
  ["M9",   14.010,   83.800],
  ["M9",   14.010,   87.000],
  ["M9",   14.010,   90.200],
  ["M9",   14.010,   93.400],
  ["M9",   14.010,   96.600],
  ["M9",    9.010,   83.800],
  ["M9",    9.010,   87.000],
  ["M9",    9.010,   90.200],
  ["M9",    9.010,   93.400],
  ["M9",    9.010,   96.600],
  ["M9",   54.010,   43.800],
  ["M9",   54.010,   47.000],
  ["M9",   54.010,   50.200],
  ["M9",   54.010,   53.400],
  ["M9",   54.010,   56.600],
  ["M9",   49.010,   43.800],
  ["M9",   49.010,   47.000],
  ["M9",   49.010,   50.200],
  ["M9",   49.010,   53.400],
  ["M9",   49.010,   56.600],
  ["M9",   44.010,   43.800],
  ["M9",   44.010,   47.000],
  ["M9",   44.010,   50.200],
  ["M9",   44.010,   53.400],
  ["M9",   44.010,   56.600],
  ["M9",   54.010,  123.800],
  ["M9",   54.010,  127.000],
  ["M9",   54.010,  130.200],
  ["M9",   54.010,  133.400],
  ["M9",   54.010,  136.600],
  ["M9",   49.010,  123.800],
  ["M9",   49.010,  127.000],
  ["M9",   49.010,  130.200],
  ["M9",   49.010,  133.400],
  ["M9",   49.010,  136.600],
  ["M9",   44.010,  123.800],
  ["M9",   44.010,  127.000],
  ["M9",   44.010,  130.200],
  ["M9",   44.010,  133.400],
  ["M9",   44.010,  136.600],
  ["M9",   94.010,    3.800],
  ["M9",   94.010,    7.000],
  ["M9",   94.010,   10.200],
  ["M9",   94.010,   13.400],
  ["M9",   94.010,   16.600],
  ["M9",   89.010,    3.800],
  ["M9",   89.010,    7.000],
  ["M9",   89.010,   10.200],
  ["M9",   89.010,   13.400],
  ["M9",   89.010,   16.600],
  ["M9",   84.010,    3.800],
  ["M9",   84.010,    7.000],
  ["M9",   84.010,   10.200],
  ["M9",   84.010,   13.400],
  ["M9",   84.010,   16.600],
  ["M9",   94.010,   83.800],
  ["M9",   94.010,   87.000],
  ["M9",   94.010,   90.200],
  ["M9",   94.010,   93.400],
  ["M9",   94.010,   96.600],
  ["M9",   89.010,   83.800],
  ["M9",   89.010,   87.000],
  ["M9",   89.010,   90.200],
  ["M9",   89.010,   93.400],
  ["M9",   89.010,   96.600],
  ["M9",   84.010,   83.800],
  ["M9",   84.010,   87.000],
  ["M9",   84.010,   90.200],
  ["M9",   84.010,   93.400],
  ["M9",   84.010,   96.600],
  ["M9",  134.010,   43.800],
  ["M9",  134.010,   47.000],
  ["M9",  134.010,   50.200],
  ["M9",  134.010,   53.400],
  ["M9",  134.010,   56.600],
  ["M9",  129.010,   43.800],
  ["M9",  129.010,   47.000],
  ["M9",  129.010,   50.200],
  ["M9",  129.010,   53.400],
  ["M9",  129.010,   56.600],
  ["M9",  124.010,   43.800],
  ["M9",  124.010,   47.000],
  ["M9",  124.010,   50.200],
  ["M9",  124.010,   53.400],
  ["M9",  124.010,   56.600],
  ["M9",  134.010,  123.800],
  ["M9",  134.010,  127.000],
  ["M9",  134.010,  130.200],
  ["M9",  134.010,  133.400],
  ["M9",  134.010,  136.600],
  ["M9",  129.010,  123.800],
  ["M9",  129.010,  127.000],
  ["M9",  129.010,  130.200],
  ["M9",  129.010,  133.400],
  ["M9",  129.010,  136.600],
  ["M9",  124.010,  123.800],
  ["M9",  124.010,  127.000],
  ["M9",  124.010,  130.200],
  ["M9",  124.010,  133.400],
  ["M9",  124.010,  136.600],
  ["M9",  174.010,    3.800],
  ["M9",  174.010,    7.000],
  ["M9",  174.010,   10.200],
  ["M9",  174.010,   13.400],
  ["M9",  174.010,   16.600],
  ["M9",  169.010,    3.800],
  ["M9",  169.010,    7.000],
  ["M9",  169.010,   10.200],
  ["M9",  169.010,   13.400],
  ["M9",  169.010,   16.600],
  ["M9",  164.010,    3.800],
  ["M9",  164.010,    7.000],
  ["M9",  164.010,   10.200],
  ["M9",  164.010,   13.400],
  ["M9",  164.010,   16.600],
  ["M9",  174.010,   83.800],
  ["M9",  174.010,   87.000],
  ["M9",  174.010,   90.200],
  ["M9",  174.010,   93.400],
  ["M9",  174.010,   96.600],
  ["M9",  169.010,   83.800],
  ["M9",  169.010,   87.000],
  ["M9",  169.010,   90.200],
  ["M9",  169.010,   93.400],
  ["M9",  169.010,   96.600],
  ["M9",  164.010,   83.800],
  ["M9",  164.010,   87.000],
  ["M9",  164.010,   90.200],
  ["M9",  164.010,   93.400],
  ["M9",  164.010,   96.600],
  ["M9",  214.010,   43.800],
  ["M9",  214.010,   47.000],
  ["M9",  214.010,   50.200],
  ["M9",  214.010,   53.400],
  ["M9",  214.010,   56.600],
  ["M9",  209.010,   43.800],
  ["M9",  209.010,   47.000],
  ["M9",  209.010,   50.200],
  ["M9",  209.010,   53.400],
  ["M9",  209.010,   56.600],
  ["M9",  204.010,   43.800],
  ["M9",  204.010,   47.000],
  ["M9",  204.010,   50.200],
  ["M9",  204.010,   53.400],
  ["M9",  204.010,   56.600],
  ["M9",  214.010,  123.800],
  ["M9",  214.010,  127.000],
  ["M9",  214.010,  130.200],
  ["M9",  214.010,  133.400],
  ["M9",  214.010,  136.600],
  ["M9",  209.010,  123.800],
  ["M9",  209.010,  127.000],
  ["M9",  209.010,  130.200],
  ["M9",  209.010,  133.400],
  ["M9",  209.010,  136.600],
  ["M9",  204.010,  123.800],
  ["M9",  204.010,  127.000],
  ["M9",  204.010,  130.200],
  ["M9",  204.010,  133.400],
  ["M9",  204.010,  136.600],
]
sources.VSS = [
  ["M9",   11.510,   43.800],
  ["M9",   11.510,   47.000],
  ["M9",   11.510,   50.200],
  ["M9",   11.510,   53.400],
  ["M9",   11.510,   56.600],
  ["M9",    6.510,   43.800],
  ["M9",    6.510,   47.000],
  ["M9",    6.510,   50.200],
  ["M9",    6.510,   53.400],
  ["M9",    6.510,   56.600],
  ["M9",   11.510,  123.800],
  ["M9",   11.510,  127.000],
  ["M9",   11.510,  130.200],
  ["M9",   11.510,  133.400],
  ["M9",   11.510,  136.600],
  ["M9",    6.510,  123.800],
  ["M9",    6.510,  127.000],
  ["M9",    6.510,  130.200],
  ["M9",    6.510,  133.400],
  ["M9",    6.510,  136.600],
  ["M9",   51.510,    3.800],
  ["M9",   51.510,    7.000],
  ["M9",   51.510,   10.200],
  ["M9",   51.510,   13.400],
  ["M9",   51.510,   16.600],
  ["M9",   46.510,    3.800],
  ["M9",   46.510,    7.000],
  ["M9",   46.510,   10.200],
  ["M9",   46.510,   13.400],
  ["M9",   46.510,   16.600],
  ["M9",   41.510,    3.800],
  ["M9",   41.510,    7.000],
  ["M9",   41.510,   10.200],
  ["M9",   41.510,   13.400],
  ["M9",   41.510,   16.600],
  ["M9",   51.510,   83.800],
  ["M9",   51.510,   87.000],
  ["M9",   51.510,   90.200],
  ["M9",   51.510,   93.400],
  ["M9",   51.510,   96.600],
  ["M9",   46.510,   83.800],
  ["M9",   46.510,   87.000],
  ["M9",   46.510,   90.200],
  ["M9",   46.510,   93.400],
  ["M9",   46.510,   96.600],
  ["M9",   41.510,   83.800],
  ["M9",   41.510,   87.000],
  ["M9",   41.510,   90.200],
  ["M9",   41.510,   93.400],
  ["M9",   41.510,   96.600],
  ["M9",   91.510,   43.800],
  ["M9",   91.510,   47.000],
  ["M9",   91.510,   50.200],
  ["M9",   91.510,   53.400],
  ["M9",   91.510,   56.600],
  ["M9",   86.510,   43.800],
  ["M9",   86.510,   47.000],
  ["M9",   86.510,   50.200],
  ["M9",   86.510,   53.400],
  ["M9",   86.510,   56.600],
  ["M9",   81.510,   43.800],
  ["M9",   81.510,   47.000],
  ["M9",   81.510,   50.200],
  ["M9",   81.510,   53.400],
  ["M9",   81.510,   56.600],
  ["M9",   91.510,  123.800],
  ["M9",   91.510,  127.000],
  ["M9",   91.510,  130.200],
  ["M9",   91.510,  133.400],
  ["M9",   91.510,  136.600],
  ["M9",   86.510,  123.800],
  ["M9",   86.510,  127.000],
  ["M9",   86.510,  130.200],
  ["M9",   86.510,  133.400],
  ["M9",   86.510,  136.600],
  ["M9",   81.510,  123.800],
  ["M9",   81.510,  127.000],
  ["M9",   81.510,  130.200],
  ["M9",   81.510,  133.400],
  ["M9",   81.510,  136.600],
  ["M9",  131.510,    3.800],
  ["M9",  131.510,    7.000],
  ["M9",  131.510,   10.200],
  ["M9",  131.510,   13.400],
  ["M9",  131.510,   16.600],
  ["M9",  126.510,    3.800],
  ["M9",  126.510,    7.000],
  ["M9",  126.510,   10.200],
  ["M9",  126.510,   13.400],
  ["M9",  126.510,   16.600],
  ["M9",  121.510,    3.800],
  ["M9",  121.510,    7.000],
  ["M9",  121.510,   10.200],
  ["M9",  121.510,   13.400],
  ["M9",  121.510,   16.600],
  ["M9",  131.510,   83.800],
  ["M9",  131.510,   87.000],
  ["M9",  131.510,   90.200],
  ["M9",  131.510,   93.400],
  ["M9",  131.510,   96.600],
  ["M9",  126.510,   83.800],
  ["M9",  126.510,   87.000],
  ["M9",  126.510,   90.200],
  ["M9",  126.510,   93.400],
  ["M9",  126.510,   96.600],
  ["M9",  121.510,   83.800],
  ["M9",  121.510,   87.000],
  ["M9",  121.510,   90.200],
  ["M9",  121.510,   93.400],
  ["M9",  121.510,   96.600],
  ["M9",  171.510,   43.800],
  ["M9",  171.510,   47.000],
  ["M9",  171.510,   50.200],
  ["M9",  171.510,   53.400],
  ["M9",  171.510,   56.600],
  ["M9",  166.510,   43.800],
  ["M9",  166.510,   47.000],
  ["M9",  166.510,   50.200],
  ["M9",  166.510,   53.400],
  ["M9",  166.510,   56.600],
  ["M9",  161.510,   43.800],
  ["M9",  161.510,   47.000],
  ["M9",  161.510,   50.200],
  ["M9",  161.510,   53.400],
  ["M9",  161.510,   56.600],
  ["M9",  171.510,  123.800],
  ["M9",  171.510,  127.000],
  ["M9",  171.510,  130.200],
  ["M9",  171.510,  133.400],
  ["M9",  171.510,  136.600],
  ["M9",  166.510,  123.800],
  ["M9",  166.510,  127.000],
  ["M9",  166.510,  130.200],
  ["M9",  166.510,  133.400],
  ["M9",  166.510,  136.600],
  ["M9",  161.510,  123.800],
  ["M9",  161.510,  127.000],
  ["M9",  161.510,  130.200],
  ["M9",  161.510,  133.400],
  ["M9",  161.510,  136.600],
  ["M9",  211.510,    3.800],
  ["M9",  211.510,    7.000],
  ["M9",  211.510,   10.200],
  ["M9",  211.510,   13.400],
  ["M9",  211.510,   16.600],
  ["M9",  206.510,    3.800],
  ["M9",  206.510,    7.000],
  ["M9",  206.510,   10.200],
  ["M9",  206.510,   13.400],
  ["M9",  206.510,   16.600],
  ["M9",  201.510,    3.800],
  ["M9",  201.510,    7.000],
  ["M9",  201.510,   10.200],
  ["M9",  201.510,   13.400],
  ["M9",  201.510,   16.600],
  ["M9",  211.510,   83.800],
  ["M9",  211.510,   87.000],
  ["M9",  211.510,   90.200],
  ["M9",  211.510,   93.400],
  ["M9",  211.510,   96.600],
  ["M9",  206.510,   83.800],
  ["M9",  206.510,   87.000],
  ["M9",  206.510,   90.200],
  ["M9",  206.510,   93.400],
  ["M9",  206.510,   96.600],
  ["M9",  201.510,   83.800],
  ["M9",  201.510,   87.000],
  ["M9",  201.510,   90.200],
  ["M9",  201.510,   93.400],
  ["M9",  201.510,   96.600],
]
