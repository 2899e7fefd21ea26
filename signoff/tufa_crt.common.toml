# Modes, macros, scan, crossings, allowances and supplies of tufa_crt, shared by its configurations

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and enter through two-flop synchronizers"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.req_q", "u_csr.ack_q"]
reason = "request and acknowledge levels of the register access handshake"

[[crossing]]
scheme = "qualified"
from = ["u_csr.req_word_q", "u_csr.req_write_q", "u_csr.req_wdata_q", "u_csr.resp_ok_q", "u_csr.resp_data_q"]
reason = "held stable by the handshake; captured only after the synchronized request or acknowledge"

# reserved fields and ignored bus signals
[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
    "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
    "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
    "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
    "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]",
    "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hmastlock", "req_data[51]",
    "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]",
    "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]",
    "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]",
    "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]",
    "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]",
    "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]",
    "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]",
    "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]",
    "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]",
    "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]",
    "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]",
    "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]",
    "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]",
    "req_data[125]", "req_data[126]", "req_data[127]", "ret_data[35]", "ret_data[36]",
    "ret_data[37]", "ret_data[38]", "ret_data[39]", "ret_data[40]", "ret_data[41]", "ret_data[42]",
    "ret_data[43]", "ret_data[44]", "ret_data[45]", "ret_data[46]", "ret_data[47]", "ret_data[48]",
    "ret_data[49]", "ret_data[50]", "ret_data[51]", "ret_data[52]", "ret_data[53]", "ret_data[54]",
    "ret_data[55]", "ret_data[56]", "ret_data[57]", "ret_data[58]", "ret_data[59]", "ret_data[60]",
    "ret_data[61]", "ret_data[62]", "ret_data[63]"
]
reason = "reserved request and return bits, and the AHB-Lite signals that the interface specification ignores (address bits above the register map, the SEQ/NONSEQ difference, burst, protection and lock)"

# goals of our own
[[goal]]
figure = "bench_recovery_ops_per_kcycle"
min = 1000

# assumed bumps: 16 um pads on a 21.6 um checkerboard of VDD and VSS, five feed points on each strap of a pad's own net
[power]
sources.VDD = [
    ["M9", 2.104, 9.28], ["M9", 2.104, 13.28], ["M9", 2.104, 17.28], ["M9", 2.104, 21.28], ["M9", 2.104, 25.28],
    ["M9", 2.104, 52.48], ["M9", 2.104, 56.48], ["M9", 2.104, 60.48], ["M9", 2.104, 64.48], ["M9", 2.104, 68.48],
    ["M9", 2.104, 95.68], ["M9", 2.104, 99.68], ["M9", 2.104, 103.68], ["M9", 2.104, 107.68], ["M9", 2.104, 111.68],
    ["M9", 2.104, 138.88], ["M9", 2.104, 142.88], ["M9", 2.104, 146.88], ["M9", 2.104, 150.88], ["M9", 2.104, 154.88],
    ["M9", 2.104, 182.08], ["M9", 2.104, 186.08], ["M9", 2.104, 190.08], ["M9", 2.104, 194.08], ["M9", 2.104, 198.08],
    ["M9", 10.104, 9.28], ["M9", 10.104, 13.28], ["M9", 10.104, 17.28], ["M9", 10.104, 21.28], ["M9", 10.104, 25.28],
    ["M9", 10.104, 52.48], ["M9", 10.104, 56.48], ["M9", 10.104, 60.48], ["M9", 10.104, 64.48], ["M9", 10.104, 68.48],
    ["M9", 10.104, 95.68], ["M9", 10.104, 99.68], ["M9", 10.104, 103.68], ["M9", 10.104, 107.68], ["M9", 10.104, 111.68],
    ["M9", 10.104, 138.88], ["M9", 10.104, 142.88], ["M9", 10.104, 146.88], ["M9", 10.104, 150.88], ["M9", 10.104, 154.88],
    ["M9", 10.104, 182.08], ["M9", 10.104, 186.08], ["M9", 10.104, 190.08], ["M9", 10.104, 194.08], ["M9", 10.104, 198.08],
    ["M9", 23.704, 30.88], ["M9", 23.704, 34.88], ["M9", 23.704, 38.88], ["M9", 23.704, 42.88], ["M9", 23.704, 46.88],
    ["M9", 23.704, 74.08], ["M9", 23.704, 78.08], ["M9", 23.704, 82.08], ["M9", 23.704, 86.08], ["M9", 23.704, 90.08],
    ["M9", 23.704, 117.28], ["M9", 23.704, 121.28], ["M9", 23.704, 125.28], ["M9", 23.704, 129.28], ["M9", 23.704, 133.28],
    ["M9", 23.704, 160.48], ["M9", 23.704, 164.48], ["M9", 23.704, 168.48], ["M9", 23.704, 172.48], ["M9", 23.704, 176.48],
    ["M9", 31.704, 30.88], ["M9", 31.704, 34.88], ["M9", 31.704, 38.88], ["M9", 31.704, 42.88], ["M9", 31.704, 46.88],
    ["M9", 31.704, 74.08], ["M9", 31.704, 78.08], ["M9", 31.704, 82.08], ["M9", 31.704, 86.08], ["M9", 31.704, 90.08],
    ["M9", 31.704, 117.28], ["M9", 31.704, 121.28], ["M9", 31.704, 125.28], ["M9", 31.704, 129.28], ["M9", 31.704, 133.28],
    ["M9", 31.704, 160.48], ["M9", 31.704, 164.48], ["M9", 31.704, 168.48], ["M9", 31.704, 172.48], ["M9", 31.704, 176.48],
    ["M9", 45.304, 9.28], ["M9", 45.304, 13.28], ["M9", 45.304, 17.28], ["M9", 45.304, 21.28], ["M9", 45.304, 25.28],
    ["M9", 45.304, 52.48], ["M9", 45.304, 56.48], ["M9", 45.304, 60.48], ["M9", 45.304, 64.48], ["M9", 45.304, 68.48],
    ["M9", 45.304, 95.68], ["M9", 45.304, 99.68], ["M9", 45.304, 103.68], ["M9", 45.304, 107.68], ["M9", 45.304, 111.68],
    ["M9", 45.304, 138.88], ["M9", 45.304, 142.88], ["M9", 45.304, 146.88], ["M9", 45.304, 150.88], ["M9", 45.304, 154.88],
    ["M9", 45.304, 182.08], ["M9", 45.304, 186.08], ["M9", 45.304, 190.08], ["M9", 45.304, 194.08], ["M9", 45.304, 198.08],
    ["M9", 53.304, 9.28], ["M9", 53.304, 13.28], ["M9", 53.304, 17.28], ["M9", 53.304, 21.28], ["M9", 53.304, 25.28],
    ["M9", 53.304, 52.48], ["M9", 53.304, 56.48], ["M9", 53.304, 60.48], ["M9", 53.304, 64.48], ["M9", 53.304, 68.48],
    ["M9", 53.304, 95.68], ["M9", 53.304, 99.68], ["M9", 53.304, 103.68], ["M9", 53.304, 107.68], ["M9", 53.304, 111.68],
    ["M9", 53.304, 138.88], ["M9", 53.304, 142.88], ["M9", 53.304, 146.88], ["M9", 53.304, 150.88], ["M9", 53.304, 154.88],
    ["M9", 53.304, 182.08], ["M9", 53.304, 186.08], ["M9", 53.304, 190.08], ["M9", 53.304, 194.08], ["M9", 53.304, 198.08],
    ["M9", 66.904, 30.88], ["M9", 66.904, 34.88], ["M9", 66.904, 38.88], ["M9", 66.904, 42.88], ["M9", 66.904, 46.88],
    ["M9", 66.904, 74.08], ["M9", 66.904, 78.08], ["M9", 66.904, 82.08], ["M9", 66.904, 86.08], ["M9", 66.904, 90.08],
    ["M9", 66.904, 117.28], ["M9", 66.904, 121.28], ["M9", 66.904, 125.28], ["M9", 66.904, 129.28], ["M9", 66.904, 133.28],
    ["M9", 66.904, 160.48], ["M9", 66.904, 164.48], ["M9", 66.904, 168.48], ["M9", 66.904, 172.48], ["M9", 66.904, 176.48],
    ["M9", 74.904, 30.88], ["M9", 74.904, 34.88], ["M9", 74.904, 38.88], ["M9", 74.904, 42.88], ["M9", 74.904, 46.88],
    ["M9", 74.904, 74.08], ["M9", 74.904, 78.08], ["M9", 74.904, 82.08], ["M9", 74.904, 86.08], ["M9", 74.904, 90.08],
    ["M9", 74.904, 117.28], ["M9", 74.904, 121.28], ["M9", 74.904, 125.28], ["M9", 74.904, 129.28], ["M9", 74.904, 133.28],
    ["M9", 74.904, 160.48], ["M9", 74.904, 164.48], ["M9", 74.904, 168.48], ["M9", 74.904, 172.48], ["M9", 74.904, 176.48],
    ["M9", 88.504, 9.28], ["M9", 88.504, 13.28], ["M9", 88.504, 17.28], ["M9", 88.504, 21.28], ["M9", 88.504, 25.28],
    ["M9", 88.504, 52.48], ["M9", 88.504, 56.48], ["M9", 88.504, 60.48], ["M9", 88.504, 64.48], ["M9", 88.504, 68.48],
    ["M9", 88.504, 95.68], ["M9", 88.504, 99.68], ["M9", 88.504, 103.68], ["M9", 88.504, 107.68], ["M9", 88.504, 111.68],
    ["M9", 88.504, 138.88], ["M9", 88.504, 142.88], ["M9", 88.504, 146.88], ["M9", 88.504, 150.88], ["M9", 88.504, 154.88],
    ["M9", 88.504, 182.08], ["M9", 88.504, 186.08], ["M9", 88.504, 190.08], ["M9", 88.504, 194.08], ["M9", 88.504, 198.08],
    ["M9", 96.504, 9.28], ["M9", 96.504, 13.28], ["M9", 96.504, 17.28], ["M9", 96.504, 21.28], ["M9", 96.504, 25.28],
    ["M9", 96.504, 52.48], ["M9", 96.504, 56.48], ["M9", 96.504, 60.48], ["M9", 96.504, 64.48], ["M9", 96.504, 68.48],
    ["M9", 96.504, 95.68], ["M9", 96.504, 99.68], ["M9", 96.504, 103.68], ["M9", 96.504, 107.68], ["M9", 96.504, 111.68],
    ["M9", 96.504, 138.88], ["M9", 96.504, 142.88], ["M9", 96.504, 146.88], ["M9", 96.504, 150.88], ["M9", 96.504, 154.88],
    ["M9", 96.504, 182.08], ["M9", 96.504, 186.08], ["M9", 96.504, 190.08], ["M9", 96.504, 194.08], ["M9", 96.504, 198.08],
    ["M9", 110.104, 30.88], ["M9", 110.104, 34.88], ["M9", 110.104, 38.88], ["M9", 110.104, 42.88], ["M9", 110.104, 46.88],
    ["M9", 110.104, 74.08], ["M9", 110.104, 78.08], ["M9", 110.104, 82.08], ["M9", 110.104, 86.08], ["M9", 110.104, 90.08],
    ["M9", 110.104, 117.28], ["M9", 110.104, 121.28], ["M9", 110.104, 125.28], ["M9", 110.104, 129.28], ["M9", 110.104, 133.28],
    ["M9", 110.104, 160.48], ["M9", 110.104, 164.48], ["M9", 110.104, 168.48], ["M9", 110.104, 172.48], ["M9", 110.104, 176.48],
    ["M9", 118.104, 30.88], ["M9", 118.104, 34.88], ["M9", 118.104, 38.88], ["M9", 118.104, 42.88], ["M9", 118.104, 46.88],
    ["M9", 118.104, 74.08], ["M9", 118.104, 78.08], ["M9", 118.104, 82.08], ["M9", 118.104, 86.08], ["M9", 118.104, 90.08],
    ["M9", 118.104, 117.28], ["M9", 118.104, 121.28], ["M9", 118.104, 125.28], ["M9", 118.104, 129.28], ["M9", 118.104, 133.28],
    ["M9", 118.104, 160.48], ["M9", 118.104, 164.48], ["M9", 118.104, 168.48], ["M9", 118.104, 172.48], ["M9", 118.104, 176.48],
    ["M9", 131.704, 9.28], ["M9", 131.704, 13.28], ["M9", 131.704, 17.28], ["M9", 131.704, 21.28], ["M9", 131.704, 25.28],
    ["M9", 131.704, 52.48], ["M9", 131.704, 56.48], ["M9", 131.704, 60.48], ["M9", 131.704, 64.48], ["M9", 131.704, 68.48],
    ["M9", 131.704, 95.68], ["M9", 131.704, 99.68], ["M9", 131.704, 103.68], ["M9", 131.704, 107.68], ["M9", 131.704, 111.68],
    ["M9", 131.704, 138.88], ["M9", 131.704, 142.88], ["M9", 131.704, 146.88], ["M9", 131.704, 150.88], ["M9", 131.704, 154.88],
    ["M9", 131.704, 182.08], ["M9", 131.704, 186.08], ["M9", 131.704, 190.08], ["M9", 131.704, 194.08], ["M9", 131.704, 198.08],
]
sources.VSS = [
    ["M9", 6.104, 30.88], ["M9", 6.104, 34.88], ["M9", 6.104, 38.88], ["M9", 6.104, 42.88], ["M9", 6.104, 46.88],
    ["M9", 6.104, 74.08], ["M9", 6.104, 78.08], ["M9", 6.104, 82.08], ["M9", 6.104, 86.08], ["M9", 6.104, 90.08],
    ["M9", 6.104, 117.28], ["M9", 6.104, 121.28], ["M9", 6.104, 125.28], ["M9", 6.104, 129.28], ["M9", 6.104, 133.28],
    ["M9", 6.104, 160.48], ["M9", 6.104, 164.48], ["M9", 6.104, 168.48], ["M9", 6.104, 172.48], ["M9", 6.104, 176.48],
    ["M9", 19.704, 9.28], ["M9", 19.704, 13.28], ["M9", 19.704, 17.28], ["M9", 19.704, 21.28], ["M9", 19.704, 25.28],
    ["M9", 19.704, 52.48], ["M9", 19.704, 56.48], ["M9", 19.704, 60.48], ["M9", 19.704, 64.48], ["M9", 19.704, 68.48],
    ["M9", 19.704, 95.68], ["M9", 19.704, 99.68], ["M9", 19.704, 103.68], ["M9", 19.704, 107.68], ["M9", 19.704, 111.68],
    ["M9", 19.704, 138.88], ["M9", 19.704, 142.88], ["M9", 19.704, 146.88], ["M9", 19.704, 150.88], ["M9", 19.704, 154.88],
    ["M9", 19.704, 182.08], ["M9", 19.704, 186.08], ["M9", 19.704, 190.08], ["M9", 19.704, 194.08], ["M9", 19.704, 198.08],
    ["M9", 27.704, 9.28], ["M9", 27.704, 13.28], ["M9", 27.704, 17.28], ["M9", 27.704, 21.28], ["M9", 27.704, 25.28],
    ["M9", 27.704, 52.48], ["M9", 27.704, 56.48], ["M9", 27.704, 60.48], ["M9", 27.704, 64.48], ["M9", 27.704, 68.48],
    ["M9", 27.704, 95.68], ["M9", 27.704, 99.68], ["M9", 27.704, 103.68], ["M9", 27.704, 107.68], ["M9", 27.704, 111.68],
    ["M9", 27.704, 138.88], ["M9", 27.704, 142.88], ["M9", 27.704, 146.88], ["M9", 27.704, 150.88], ["M9", 27.704, 154.88],
    ["M9", 27.704, 182.08], ["M9", 27.704, 186.08], ["M9", 27.704, 190.08], ["M9", 27.704, 194.08], ["M9", 27.704, 198.08],
    ["M9", 41.304, 30.88], ["M9", 41.304, 34.88], ["M9", 41.304, 38.88], ["M9", 41.304, 42.88], ["M9", 41.304, 46.88],
    ["M9", 41.304, 74.08], ["M9", 41.304, 78.08], ["M9", 41.304, 82.08], ["M9", 41.304, 86.08], ["M9", 41.304, 90.08],
    ["M9", 41.304, 117.28], ["M9", 41.304, 121.28], ["M9", 41.304, 125.28], ["M9", 41.304, 129.28], ["M9", 41.304, 133.28],
    ["M9", 41.304, 160.48], ["M9", 41.304, 164.48], ["M9", 41.304, 168.48], ["M9", 41.304, 172.48], ["M9", 41.304, 176.48],
    ["M9", 49.304, 30.88], ["M9", 49.304, 34.88], ["M9", 49.304, 38.88], ["M9", 49.304, 42.88], ["M9", 49.304, 46.88],
    ["M9", 49.304, 74.08], ["M9", 49.304, 78.08], ["M9", 49.304, 82.08], ["M9", 49.304, 86.08], ["M9", 49.304, 90.08],
    ["M9", 49.304, 117.28], ["M9", 49.304, 121.28], ["M9", 49.304, 125.28], ["M9", 49.304, 129.28], ["M9", 49.304, 133.28],
    ["M9", 49.304, 160.48], ["M9", 49.304, 164.48], ["M9", 49.304, 168.48], ["M9", 49.304, 172.48], ["M9", 49.304, 176.48],
    ["M9", 62.904, 9.28], ["M9", 62.904, 13.28], ["M9", 62.904, 17.28], ["M9", 62.904, 21.28], ["M9", 62.904, 25.28],
    ["M9", 62.904, 52.48], ["M9", 62.904, 56.48], ["M9", 62.904, 60.48], ["M9", 62.904, 64.48], ["M9", 62.904, 68.48],
    ["M9", 62.904, 95.68], ["M9", 62.904, 99.68], ["M9", 62.904, 103.68], ["M9", 62.904, 107.68], ["M9", 62.904, 111.68],
    ["M9", 62.904, 138.88], ["M9", 62.904, 142.88], ["M9", 62.904, 146.88], ["M9", 62.904, 150.88], ["M9", 62.904, 154.88],
    ["M9", 62.904, 182.08], ["M9", 62.904, 186.08], ["M9", 62.904, 190.08], ["M9", 62.904, 194.08], ["M9", 62.904, 198.08],
    ["M9", 70.904, 9.28], ["M9", 70.904, 13.28], ["M9", 70.904, 17.28], ["M9", 70.904, 21.28], ["M9", 70.904, 25.28],
    ["M9", 70.904, 52.48], ["M9", 70.904, 56.48], ["M9", 70.904, 60.48], ["M9", 70.904, 64.48], ["M9", 70.904, 68.48],
    ["M9", 70.904, 95.68], ["M9", 70.904, 99.68], ["M9", 70.904, 103.68], ["M9", 70.904, 107.68], ["M9", 70.904, 111.68],
    ["M9", 70.904, 138.88], ["M9", 70.904, 142.88], ["M9", 70.904, 146.88], ["M9", 70.904, 150.88], ["M9", 70.904, 154.88],
    ["M9", 70.904, 182.08], ["M9", 70.904, 186.08], ["M9", 70.904, 190.08], ["M9", 70.904, 194.08], ["M9", 70.904, 198.08],
    ["M9", 84.504, 30.88], ["M9", 84.504, 34.88], ["M9", 84.504, 38.88], ["M9", 84.504, 42.88], ["M9", 84.504, 46.88],
    ["M9", 84.504, 74.08], ["M9", 84.504, 78.08], ["M9", 84.504, 82.08], ["M9", 84.504, 86.08], ["M9", 84.504, 90.08],
    ["M9", 84.504, 117.28], ["M9", 84.504, 121.28], ["M9", 84.504, 125.28], ["M9", 84.504, 129.28], ["M9", 84.504, 133.28],
    ["M9", 84.504, 160.48], ["M9", 84.504, 164.48], ["M9", 84.504, 168.48], ["M9", 84.504, 172.48], ["M9", 84.504, 176.48],
    ["M9", 92.504, 30.88], ["M9", 92.504, 34.88], ["M9", 92.504, 38.88], ["M9", 92.504, 42.88], ["M9", 92.504, 46.88],
    ["M9", 92.504, 74.08], ["M9", 92.504, 78.08], ["M9", 92.504, 82.08], ["M9", 92.504, 86.08], ["M9", 92.504, 90.08],
    ["M9", 92.504, 117.28], ["M9", 92.504, 121.28], ["M9", 92.504, 125.28], ["M9", 92.504, 129.28], ["M9", 92.504, 133.28],
    ["M9", 92.504, 160.48], ["M9", 92.504, 164.48], ["M9", 92.504, 168.48], ["M9", 92.504, 172.48], ["M9", 92.504, 176.48],
    ["M9", 106.104, 9.28], ["M9", 106.104, 13.28], ["M9", 106.104, 17.28], ["M9", 106.104, 21.28], ["M9", 106.104, 25.28],
    ["M9", 106.104, 52.48], ["M9", 106.104, 56.48], ["M9", 106.104, 60.48], ["M9", 106.104, 64.48], ["M9", 106.104, 68.48],
    ["M9", 106.104, 95.68], ["M9", 106.104, 99.68], ["M9", 106.104, 103.68], ["M9", 106.104, 107.68], ["M9", 106.104, 111.68],
    ["M9", 106.104, 138.88], ["M9", 106.104, 142.88], ["M9", 106.104, 146.88], ["M9", 106.104, 150.88], ["M9", 106.104, 154.88],
    ["M9", 106.104, 182.08], ["M9", 106.104, 186.08], ["M9", 106.104, 190.08], ["M9", 106.104, 194.08], ["M9", 106.104, 198.08],
    ["M9", 114.104, 9.28], ["M9", 114.104, 13.28], ["M9", 114.104, 17.28], ["M9", 114.104, 21.28], ["M9", 114.104, 25.28],
    ["M9", 114.104, 52.48], ["M9", 114.104, 56.48], ["M9", 114.104, 60.48], ["M9", 114.104, 64.48], ["M9", 114.104, 68.48],
    ["M9", 114.104, 95.68], ["M9", 114.104, 99.68], ["M9", 114.104, 103.68], ["M9", 114.104, 107.68], ["M9", 114.104, 111.68],
    ["M9", 114.104, 138.88], ["M9", 114.104, 142.88], ["M9", 114.104, 146.88], ["M9", 114.104, 150.88], ["M9", 114.104, 154.88],
    ["M9", 114.104, 182.08], ["M9", 114.104, 186.08], ["M9", 114.104, 190.08], ["M9", 114.104, 194.08], ["M9", 114.104, 198.08],
    ["M9", 127.704, 30.88], ["M9", 127.704, 34.88], ["M9", 127.704, 38.88], ["M9", 127.704, 42.88], ["M9", 127.704, 46.88],
    ["M9", 127.704, 74.08], ["M9", 127.704, 78.08], ["M9", 127.704, 82.08], ["M9", 127.704, 86.08], ["M9", 127.704, 90.08],
    ["M9", 127.704, 117.28], ["M9", 127.704, 121.28], ["M9", 127.704, 125.28], ["M9", 127.704, 129.28], ["M9", 127.704, 133.28],
    ["M9", 127.704, 160.48], ["M9", 127.704, 164.48], ["M9", 127.704, 168.48], ["M9", 127.704, 172.48], ["M9", 127.704, 176.48],
    ["M9", 135.704, 30.88], ["M9", 135.704, 34.88], ["M9", 135.704, 38.88], ["M9", 135.704, 42.88], ["M9", 135.704, 46.88],
    ["M9", 135.704, 74.08], ["M9", 135.704, 78.08], ["M9", 135.704, 82.08], ["M9", 135.704, 86.08], ["M9", 135.704, 90.08],
    ["M9", 135.704, 117.28], ["M9", 135.704, 121.28], ["M9", 135.704, 125.28], ["M9", 135.704, 129.28], ["M9", 135.704, 133.28],
    ["M9", 135.704, 160.48], ["M9", 135.704, 164.48], ["M9", 135.704, 168.48], ["M9", 135.704, 172.48], ["M9", 135.704, 176.48],
]
