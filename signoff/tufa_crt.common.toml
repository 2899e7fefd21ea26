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
