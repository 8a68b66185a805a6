# ==========================================================================
# mie.toml
# Sign-off configuration of the memory integrity engine
# ==========================================================================

include = "signoff/mie.limits.toml"
design  = "design.json"
patience = 4

# the flow's build folder, as FLOW_DIR sets it for make
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mie_synth.v"
odb   = "$flow/final/mie_final.odb"
gds   = "$flow/final/mie_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mie_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mie_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["aes_rsp_pad[64]", "aes_rsp_pad[65]", "aes_rsp_pad[66]", "aes_rsp_pad[67]", "aes_rsp_pad[68]", "aes_rsp_pad[69]", "aes_rsp_pad[70]", "aes_rsp_pad[71]",
          "aes_rsp_pad[72]", "aes_rsp_pad[73]", "aes_rsp_pad[74]", "aes_rsp_pad[75]", "aes_rsp_pad[76]", "aes_rsp_pad[77]", "aes_rsp_pad[78]", "aes_rsp_pad[79]",
          "aes_rsp_pad[80]", "aes_rsp_pad[81]", "aes_rsp_pad[82]", "aes_rsp_pad[83]", "aes_rsp_pad[84]", "aes_rsp_pad[85]", "aes_rsp_pad[86]", "aes_rsp_pad[87]",
          "aes_rsp_pad[88]", "aes_rsp_pad[89]", "aes_rsp_pad[90]", "aes_rsp_pad[91]", "aes_rsp_pad[92]", "aes_rsp_pad[93]", "aes_rsp_pad[94]", "aes_rsp_pad[95]",
          "aes_rsp_pad[96]", "aes_rsp_pad[97]", "aes_rsp_pad[98]", "aes_rsp_pad[99]", "aes_rsp_pad[100]", "aes_rsp_pad[101]", "aes_rsp_pad[102]", "aes_rsp_pad[103]",
          "aes_rsp_pad[104]", "aes_rsp_pad[105]", "aes_rsp_pad[106]", "aes_rsp_pad[107]", "aes_rsp_pad[108]", "aes_rsp_pad[109]", "aes_rsp_pad[110]", "aes_rsp_pad[111]",
          "aes_rsp_pad[112]", "aes_rsp_pad[113]", "aes_rsp_pad[114]", "aes_rsp_pad[115]", "aes_rsp_pad[116]", "aes_rsp_pad[117]", "aes_rsp_pad[118]", "aes_rsp_pad[119]",
          "aes_rsp_pad[120]", "aes_rsp_pad[121]", "aes_rsp_pad[122]", "aes_rsp_pad[123]", "aes_rsp_pad[124]", "aes_rsp_pad[125]", "aes_rsp_pad[126]", "aes_rsp_pad[127]"]
reason = "the MAC takes the low 64 bits of each pad, so the upper half of the AES block is not read"

[[allow]]
what   = "unread_input"
names  = ["fe_req_addr[0]", "fe_req_addr[1]", "fe_req_addr[2]", "fe_req_addr[3]", "fe_req_addr[4]", "fe_req_addr[5]"]
reason = "requests name a 64-byte data line, so the byte offset within the line is not read"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["registers.core_alive_q", "registers.core_holds_q", "registers.core_running_q", "registers.config_ack_q",
          "registers.core_request_q", "registers.fail_ack_q", "registers.fail_request_q"]
reason = "single-bit levels of the request and acknowledge pairs and of the core state, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_reset.sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous core reset, sampled by its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["apb_reset.sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous APB reset, sampled by its own two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["cfg_key", "cfg_window_base", "cfg_tree_base"]
reason = "keys and bases are held in the APB registers while the core copies them on the synchronised acknowledge of the copy request"

[[crossing]]
scheme = "qualified"
from   = ["registers.fail_snapshot_count_q", "registers.fail_snapshot_address_q"]
reason = "the failure snapshot is held in the core while the APB side copies it on the synchronised failure request"
