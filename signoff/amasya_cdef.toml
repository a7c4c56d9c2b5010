# ============================================================================
# amasya_cdef.toml
# Sign-off configuration of the flat block
# ============================================================================

include = "signoff/amasya_cdef.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/amasya_cdef/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/amasya_cdef/base/6_final.odb"
gds   = "build/flow/results/asap7/amasya_cdef/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/amasya_cdef.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/amasya_cdef.sdc"]
vars = { MODE = "shift" }

# macros and their simulation models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ============================================================================
# Structure
# ============================================================================

# register port
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register port inserts no wait states and always answers OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "htrans[1] alone separates NONSEQ and SEQ from IDLE and BUSY, and BUSY is taken as IDLE because the port has no wait states"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies in these bits, and writes to fields that are not listed are ignored"

# input streams
[[allow]]
what   = "unread_input"
names  = ["dbk_tdata[10]", "dbk_tdata[11]", "dbk_tdata[12]", "dbk_tdata[13]", "dbk_tdata[14]", "dbk_tdata[15]",
          "dbk_tdata[26]", "dbk_tdata[27]", "dbk_tdata[28]", "dbk_tdata[29]", "dbk_tdata[30]", "dbk_tdata[31]",
          "dbk_tdata[42]", "dbk_tdata[43]", "dbk_tdata[44]", "dbk_tdata[45]", "dbk_tdata[46]", "dbk_tdata[47]",
          "dbk_tdata[58]", "dbk_tdata[59]", "dbk_tdata[60]", "dbk_tdata[61]", "dbk_tdata[62]", "dbk_tdata[63]",
          "src_tdata[10]", "src_tdata[11]", "src_tdata[12]", "src_tdata[13]", "src_tdata[14]", "src_tdata[15]",
          "src_tdata[26]", "src_tdata[27]", "src_tdata[28]", "src_tdata[29]", "src_tdata[30]", "src_tdata[31]",
          "src_tdata[42]", "src_tdata[43]", "src_tdata[44]", "src_tdata[45]", "src_tdata[46]", "src_tdata[47]",
          "src_tdata[58]", "src_tdata[59]", "src_tdata[60]", "src_tdata[61]", "src_tdata[62]", "src_tdata[63]"]
reason = "each 16-bit lane of a beat carries a 10-bit sample, and its upper six bits are ignored"

# The RTL ties scan_out low and leaves scan_in open, but the checked netlist
# has its chains stitched, so the scan ports need no entry here.

# ============================================================================
# Clock-domain crossings
# ============================================================================

# core reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n clears the reset_sync stages at once and is released through them on clk"

# core reset in test mode
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode takes the core reset straight from the pin to the two reset flip-flops, and the tester holds it steady while it shifts"

# The entries name flip-flops as the final netlist does. Synthesis keeps
# every RTL register since run 09 and names a register that drives a port of
# its module after the wire that the port drives one level up, so
# u_cfg_cdc.pend_cfg is pend_cfg, the status copies are copy_*, and the echo
# of the core reset report (u_core_reset.seen[1] in the RTL) is the input of
# its synchronizer, u_core_reset.u_echo_sync.d.

# request, acknowledge and core reset report
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_cfg_cdc.status_request", "u_cfg_cdc.status_acknowledge",
          "u_core_reset.report", "u_core_reset.u_echo_sync.d"]
reason = "toggle request and acknowledge of both handshakes, and the core reset report and its echo, each through a sync_2ff on the receiving clock"

# data held under the handshakes
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.shadow"]
to     = ["pend_cfg"]
reason = "the shadow is held from the request until the acknowledge returns, and pend_cfg is clocked only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.snapshot"]
to     = ["copy_commit_frame", "copy_commit_valid", "copy_frame_count", "copy_record_count",
          "copy_framing_mm", "copy_tag_mm"]
reason = "the snapshot is held until the acknowledge returns, and the status copy is clocked only when the synchronized acknowledge ends a round"
