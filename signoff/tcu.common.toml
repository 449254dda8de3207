# ============================================================================
# tcu.common.toml  Sign-off settings of the unit top level in every release
# ============================================================================

# In shift mode the tester drives pclk in phase with clk at 10 ns, and the SDC
# times the two together. In the other modes they stay asynchronous.
related_clocks = [["clk", "pclk"]]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tcu_func.sdc"]
[[mode]]
name = "shift"
sdc  = ["constraints/tcu_shift.sdc"]
[[mode]]
name = "capture"
sdc  = ["constraints/tcu_capture.sdc"]
[[mode]]
name = "mbist"
sdc  = ["constraints/tcu_mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = """Every clk and pclk flop of the top becomes a scan flop on scan_en after the \
floorplan, and after global placement chains 64 to 67 are stitched from scan_in to \
scan_out, whose ports the RTL leaves unread and tied low."""

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = """Scan lockup latch where the top chain that takes flops of both clocks passes \
from clk to pclk, on clk and open while clk is low (specification, section 9.7); put in \
by scan stitching with the chains."""

# The flow's hierarchical synthesis names the thread-state bits bit before
# thread, and the probe valid register inside probe_ingress, where the RTL read
# flat names them thread before bit and after the top net. Listed here, they
# are paired by function instead of by name, and every register is proved.
[[retimed]]
registers = ["u_thread_state.state*", "req_probe_valid*"]
reason    = """Not moved, only named differently by the flow's synthesis, so they are \
paired by function."""

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = [
    "u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle",
    "u_mbist_crossing.start_toggle", "u_mbist_crossing.status_toggle",
    "u_mbist_crossing.status_seen"
]
reason = """Request and acknowledge toggles between clk, pclk and tck, each into a \
sync_2ff."""

# The chain that takes the pclk flops ends at a scan_out pin. Listed ahead of
# the qualified data, which would otherwise take that path first.
[[crossing]]
scheme = "other"
modes  = ["func", "capture", "mbist"]
from   = ["u_apb_bridge.*"]
to     = ["scan_out"]
reason = """The top chain that takes the pclk flops ends on them at a scan_out pin, \
which the SDC times against clk. The pin is sampled only in shift mode, where pclk \
runs in phase with clk."""

[[crossing]]
scheme = "qualified"
from   = [
    "u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata",
    "u_apb_bridge.held_strb", "u_apb_bridge.response_error", "u_apb_bridge.response_rdata",
    "u_mbist_crossing.status_hold"
]
reason = """The held APB request and response and the MBIST status snapshot stand still \
from their toggle until the other side has taken them, which it does on the edge of \
the synchronized toggle."""

# Scan ports at speed
[[crossing]]
scheme = "other"
modes  = ["func", "capture", "mbist"]
from   = ["scan_in"]
reason = """At speed scan_in is false-pathed for setup, which makes it asynchronous here. \
It reaches only SI pins, through the slices' scan_in pins, and no flop loads SI while \
scan_en is low."""

# Resets
# mbist runs with test_mode low, so its resets cross as in func. In shift and
# capture the SDC holds every reset inactive, and they cross nothing there.
[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_n", "presetn"]
reason = """rst_n and presetn assert asynchronously and are released through reset_sync \
in every domain that they reset."""

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["trst_n"]
to     = ["u_reset_clk_tap.*"]
reason = "trst_n reaches the clk side of the MBIST crossing through reset_sync."

[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["trst_n"]
reason = """The TAP controller and the tck side of the MBIST crossing are reset directly \
by trst_n, asserted and released asynchronously (design review, R18). The tester holds \
TMS at 1 while trst_n rises, so the controller stays in Test-Logic-Reset whichever tck \
edge the release meets, and a status snapshot taken at that edge is replaced on the \
next toggle."""

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "pprot", "pstrb[1]", "pstrb[2]", "pstrb[3]",
    "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]",
    "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]",
    "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
    "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"
]
reason = """The registers take only pwdata[3:0] under pstrb[0], and pprot is ignored \
(interface specification, sections 2.6 and 3.2)."""

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supply enters where each 20 um bump pad lies on the M9 straps of its net:
# points every 2 um along each stretch of strap under the pad. They are the
# output of scripts/bump_sources.py (make -f mk/flow.mk top-bump-sources) on
# the floorplan of the 501.12 x 250.56 um die, and are written again when the
# die or the M8 and M9 straps move.
[power]
mode   = "func"
corner = "TT"
sources.VDD = [
    ["M9", 28.125, 27.125], ["M9", 28.125, 29.094], ["M9", 28.125, 31.062], ["M9", 28.125, 33.031],
    ["M9", 28.125, 35.0], ["M9", 28.125, 115.0], ["M9", 28.125, 117.0], ["M9", 28.125, 119.0],
    ["M9", 28.125, 121.0], ["M9", 28.125, 123.0], ["M9", 28.125, 125.0], ["M9", 28.125, 127.0],
    ["M9", 28.125, 129.0], ["M9", 28.125, 131.0], ["M9", 28.125, 133.0], ["M9", 28.125, 135.0],
    ["M9", 28.125, 215.0], ["M9", 28.125, 217.0], ["M9", 28.125, 219.0], ["M9", 28.125, 221.0],
    ["M9", 28.125, 223.0], ["M9", 28.125, 225.0], ["M9", 28.125, 227.0], ["M9", 28.125, 229.0],
    ["M9", 28.125, 231.0], ["M9", 28.125, 233.0], ["M9", 28.125, 235.0], ["M9", 65.625, 65.0],
    ["M9", 65.625, 67.0], ["M9", 65.625, 69.0], ["M9", 65.625, 71.0], ["M9", 65.625, 73.0],
    ["M9", 65.625, 75.0], ["M9", 65.625, 77.0], ["M9", 65.625, 79.0], ["M9", 65.625, 81.0],
    ["M9", 65.625, 83.0], ["M9", 65.625, 85.0], ["M9", 78.125, 65.0], ["M9", 78.125, 67.0],
    ["M9", 78.125, 69.0], ["M9", 78.125, 71.0], ["M9", 78.125, 73.0], ["M9", 78.125, 75.0],
    ["M9", 78.125, 77.0], ["M9", 78.125, 79.0], ["M9", 78.125, 81.0], ["M9", 78.125, 83.0],
    ["M9", 78.125, 85.0], ["M9", 65.625, 165.0], ["M9", 65.625, 167.0], ["M9", 65.625, 169.0],
    ["M9", 65.625, 171.0], ["M9", 65.625, 173.0], ["M9", 65.625, 175.0], ["M9", 65.625, 177.0],
    ["M9", 65.625, 179.0], ["M9", 65.625, 181.0], ["M9", 65.625, 183.0], ["M9", 65.625, 185.0],
    ["M9", 78.125, 165.0], ["M9", 78.125, 167.0], ["M9", 78.125, 169.0], ["M9", 78.125, 171.0],
    ["M9", 78.125, 173.0], ["M9", 78.125, 175.0], ["M9", 78.125, 177.0], ["M9", 78.125, 179.0],
    ["M9", 78.125, 181.0], ["M9", 78.125, 183.0], ["M9", 78.125, 185.0], ["M9", 115.625, 27.125],
    ["M9", 115.625, 29.094], ["M9", 115.625, 31.062], ["M9", 115.625, 33.031], ["M9", 115.625, 35.0],
    ["M9", 128.125, 27.125], ["M9", 128.125, 29.094], ["M9", 128.125, 31.062], ["M9", 128.125, 33.031],
    ["M9", 128.125, 35.0], ["M9", 115.625, 115.0], ["M9", 115.625, 117.0], ["M9", 115.625, 119.0],
    ["M9", 115.625, 121.0], ["M9", 115.625, 123.0], ["M9", 115.625, 125.0], ["M9", 115.625, 127.0],
    ["M9", 115.625, 129.0], ["M9", 115.625, 131.0], ["M9", 115.625, 133.0], ["M9", 115.625, 135.0],
    ["M9", 128.125, 115.0], ["M9", 128.125, 117.0], ["M9", 128.125, 119.0], ["M9", 128.125, 121.0],
    ["M9", 128.125, 123.0], ["M9", 128.125, 125.0], ["M9", 128.125, 127.0], ["M9", 128.125, 129.0],
    ["M9", 128.125, 131.0], ["M9", 128.125, 133.0], ["M9", 128.125, 135.0], ["M9", 115.625, 215.0],
    ["M9", 115.625, 217.0], ["M9", 115.625, 219.0], ["M9", 115.625, 221.0], ["M9", 115.625, 223.0],
    ["M9", 115.625, 225.0], ["M9", 115.625, 227.0], ["M9", 115.625, 229.0], ["M9", 115.625, 231.0],
    ["M9", 115.625, 233.0], ["M9", 115.625, 235.0], ["M9", 128.125, 215.0], ["M9", 128.125, 217.0],
    ["M9", 128.125, 219.0], ["M9", 128.125, 221.0], ["M9", 128.125, 223.0], ["M9", 128.125, 225.0],
    ["M9", 128.125, 227.0], ["M9", 128.125, 229.0], ["M9", 128.125, 231.0], ["M9", 128.125, 233.0],
    ["M9", 128.125, 235.0], ["M9", 165.625, 65.0], ["M9", 165.625, 67.0], ["M9", 165.625, 69.0],
    ["M9", 165.625, 71.0], ["M9", 165.625, 73.0], ["M9", 165.625, 75.0], ["M9", 165.625, 77.0],
    ["M9", 165.625, 79.0], ["M9", 165.625, 81.0], ["M9", 165.625, 83.0], ["M9", 165.625, 85.0],
    ["M9", 178.125, 65.0], ["M9", 178.125, 67.0], ["M9", 178.125, 69.0], ["M9", 178.125, 71.0],
    ["M9", 178.125, 73.0], ["M9", 178.125, 75.0], ["M9", 178.125, 77.0], ["M9", 178.125, 79.0],
    ["M9", 178.125, 81.0], ["M9", 178.125, 83.0], ["M9", 178.125, 85.0], ["M9", 165.625, 165.0],
    ["M9", 165.625, 167.0], ["M9", 165.625, 169.0], ["M9", 165.625, 171.0], ["M9", 165.625, 173.0],
    ["M9", 165.625, 175.0], ["M9", 165.625, 177.0], ["M9", 165.625, 179.0], ["M9", 165.625, 181.0],
    ["M9", 165.625, 183.0], ["M9", 165.625, 185.0], ["M9", 178.125, 165.0], ["M9", 178.125, 167.0],
    ["M9", 178.125, 169.0], ["M9", 178.125, 171.0], ["M9", 178.125, 173.0], ["M9", 178.125, 175.0],
    ["M9", 178.125, 177.0], ["M9", 178.125, 179.0], ["M9", 178.125, 181.0], ["M9", 178.125, 183.0],
    ["M9", 178.125, 185.0], ["M9", 215.625, 27.125], ["M9", 215.625, 29.094], ["M9", 215.625, 31.062],
    ["M9", 215.625, 33.031], ["M9", 215.625, 35.0], ["M9", 228.125, 27.125], ["M9", 228.125, 29.094],
    ["M9", 228.125, 31.062], ["M9", 228.125, 33.031], ["M9", 228.125, 35.0], ["M9", 215.625, 115.0],
    ["M9", 215.625, 117.0], ["M9", 215.625, 119.0], ["M9", 215.625, 121.0], ["M9", 215.625, 123.0],
    ["M9", 215.625, 125.0], ["M9", 215.625, 127.0], ["M9", 215.625, 129.0], ["M9", 215.625, 131.0],
    ["M9", 215.625, 133.0], ["M9", 215.625, 135.0], ["M9", 228.125, 115.0], ["M9", 228.125, 117.0],
    ["M9", 228.125, 119.0], ["M9", 228.125, 121.0], ["M9", 228.125, 123.0], ["M9", 228.125, 125.0],
    ["M9", 228.125, 127.0], ["M9", 228.125, 129.0], ["M9", 228.125, 131.0], ["M9", 228.125, 133.0],
    ["M9", 228.125, 135.0], ["M9", 215.625, 215.0], ["M9", 215.625, 217.0], ["M9", 215.625, 219.0],
    ["M9", 215.625, 221.0], ["M9", 215.625, 223.0], ["M9", 215.625, 225.0], ["M9", 215.625, 227.0],
    ["M9", 215.625, 229.0], ["M9", 215.625, 231.0], ["M9", 215.625, 233.0], ["M9", 215.625, 235.0],
    ["M9", 228.125, 215.0], ["M9", 228.125, 217.0], ["M9", 228.125, 219.0], ["M9", 228.125, 221.0],
    ["M9", 228.125, 223.0], ["M9", 228.125, 225.0], ["M9", 228.125, 227.0], ["M9", 228.125, 229.0],
    ["M9", 228.125, 231.0], ["M9", 228.125, 233.0], ["M9", 228.125, 235.0], ["M9", 265.625, 65.0],
    ["M9", 265.625, 67.0], ["M9", 265.625, 69.0], ["M9", 265.625, 71.0], ["M9", 265.625, 73.0],
    ["M9", 265.625, 75.0], ["M9", 265.625, 77.0], ["M9", 265.625, 79.0], ["M9", 265.625, 81.0],
    ["M9", 265.625, 83.0], ["M9", 265.625, 85.0], ["M9", 278.125, 65.0], ["M9", 278.125, 67.0],
    ["M9", 278.125, 69.0], ["M9", 278.125, 71.0], ["M9", 278.125, 73.0], ["M9", 278.125, 75.0],
    ["M9", 278.125, 77.0], ["M9", 278.125, 79.0], ["M9", 278.125, 81.0], ["M9", 278.125, 83.0],
    ["M9", 278.125, 85.0], ["M9", 265.625, 165.0], ["M9", 265.625, 167.0], ["M9", 265.625, 169.0],
    ["M9", 265.625, 171.0], ["M9", 265.625, 173.0], ["M9", 265.625, 175.0], ["M9", 265.625, 177.0],
    ["M9", 265.625, 179.0], ["M9", 265.625, 181.0], ["M9", 265.625, 183.0], ["M9", 265.625, 185.0],
    ["M9", 278.125, 165.0], ["M9", 278.125, 167.0], ["M9", 278.125, 169.0], ["M9", 278.125, 171.0],
    ["M9", 278.125, 173.0], ["M9", 278.125, 175.0], ["M9", 278.125, 177.0], ["M9", 278.125, 179.0],
    ["M9", 278.125, 181.0], ["M9", 278.125, 183.0], ["M9", 278.125, 185.0], ["M9", 315.625, 27.125],
    ["M9", 315.625, 29.094], ["M9", 315.625, 31.062], ["M9", 315.625, 33.031], ["M9", 315.625, 35.0],
    ["M9", 328.125, 27.125], ["M9", 328.125, 29.094], ["M9", 328.125, 31.062], ["M9", 328.125, 33.031],
    ["M9", 328.125, 35.0], ["M9", 315.625, 115.0], ["M9", 315.625, 117.0], ["M9", 315.625, 119.0],
    ["M9", 315.625, 121.0], ["M9", 315.625, 123.0], ["M9", 315.625, 125.0], ["M9", 315.625, 127.0],
    ["M9", 315.625, 129.0], ["M9", 315.625, 131.0], ["M9", 315.625, 133.0], ["M9", 315.625, 135.0],
    ["M9", 328.125, 115.0], ["M9", 328.125, 117.0], ["M9", 328.125, 119.0], ["M9", 328.125, 121.0],
    ["M9", 328.125, 123.0], ["M9", 328.125, 125.0], ["M9", 328.125, 127.0], ["M9", 328.125, 129.0],
    ["M9", 328.125, 131.0], ["M9", 328.125, 133.0], ["M9", 328.125, 135.0], ["M9", 315.625, 215.0],
    ["M9", 315.625, 217.0], ["M9", 315.625, 219.0], ["M9", 315.625, 221.0], ["M9", 315.625, 223.0],
    ["M9", 315.625, 225.0], ["M9", 315.625, 227.0], ["M9", 315.625, 229.0], ["M9", 315.625, 231.0],
    ["M9", 315.625, 233.0], ["M9", 315.625, 235.0], ["M9", 328.125, 215.0], ["M9", 328.125, 217.0],
    ["M9", 328.125, 219.0], ["M9", 328.125, 221.0], ["M9", 328.125, 223.0], ["M9", 328.125, 225.0],
    ["M9", 328.125, 227.0], ["M9", 328.125, 229.0], ["M9", 328.125, 231.0], ["M9", 328.125, 233.0],
    ["M9", 328.125, 235.0], ["M9", 365.625, 65.0], ["M9", 365.625, 67.0], ["M9", 365.625, 69.0],
    ["M9", 365.625, 71.0], ["M9", 365.625, 73.0], ["M9", 365.625, 75.0], ["M9", 365.625, 77.0],
    ["M9", 365.625, 79.0], ["M9", 365.625, 81.0], ["M9", 365.625, 83.0], ["M9", 365.625, 85.0],
    ["M9", 378.125, 65.0], ["M9", 378.125, 67.0], ["M9", 378.125, 69.0], ["M9", 378.125, 71.0],
    ["M9", 378.125, 73.0], ["M9", 378.125, 75.0], ["M9", 378.125, 77.0], ["M9", 378.125, 79.0],
    ["M9", 378.125, 81.0], ["M9", 378.125, 83.0], ["M9", 378.125, 85.0], ["M9", 365.625, 165.0],
    ["M9", 365.625, 167.0], ["M9", 365.625, 169.0], ["M9", 365.625, 171.0], ["M9", 365.625, 173.0],
    ["M9", 365.625, 175.0], ["M9", 365.625, 177.0], ["M9", 365.625, 179.0], ["M9", 365.625, 181.0],
    ["M9", 365.625, 183.0], ["M9", 365.625, 185.0], ["M9", 378.125, 165.0], ["M9", 378.125, 167.0],
    ["M9", 378.125, 169.0], ["M9", 378.125, 171.0], ["M9", 378.125, 173.0], ["M9", 378.125, 175.0],
    ["M9", 378.125, 177.0], ["M9", 378.125, 179.0], ["M9", 378.125, 181.0], ["M9", 378.125, 183.0],
    ["M9", 378.125, 185.0], ["M9", 415.625, 27.125], ["M9", 415.625, 29.094], ["M9", 415.625, 31.062],
    ["M9", 415.625, 33.031], ["M9", 415.625, 35.0], ["M9", 428.125, 27.125], ["M9", 428.125, 29.094],
    ["M9", 428.125, 31.062], ["M9", 428.125, 33.031], ["M9", 428.125, 35.0], ["M9", 415.625, 115.0],
    ["M9", 415.625, 117.0], ["M9", 415.625, 119.0], ["M9", 415.625, 121.0], ["M9", 415.625, 123.0],
    ["M9", 415.625, 125.0], ["M9", 415.625, 127.0], ["M9", 415.625, 129.0], ["M9", 415.625, 131.0],
    ["M9", 415.625, 133.0], ["M9", 415.625, 135.0], ["M9", 428.125, 115.0], ["M9", 428.125, 117.0],
    ["M9", 428.125, 119.0], ["M9", 428.125, 121.0], ["M9", 428.125, 123.0], ["M9", 428.125, 125.0],
    ["M9", 428.125, 127.0], ["M9", 428.125, 129.0], ["M9", 428.125, 131.0], ["M9", 428.125, 133.0],
    ["M9", 428.125, 135.0], ["M9", 415.625, 215.0], ["M9", 415.625, 217.0], ["M9", 415.625, 219.0],
    ["M9", 415.625, 221.0], ["M9", 415.625, 223.0], ["M9", 415.625, 225.0], ["M9", 415.625, 227.0],
    ["M9", 415.625, 229.0], ["M9", 415.625, 231.0], ["M9", 415.625, 233.0], ["M9", 415.625, 235.0],
    ["M9", 428.125, 215.0], ["M9", 428.125, 217.0], ["M9", 428.125, 219.0], ["M9", 428.125, 221.0],
    ["M9", 428.125, 223.0], ["M9", 428.125, 225.0], ["M9", 428.125, 227.0], ["M9", 428.125, 229.0],
    ["M9", 428.125, 231.0], ["M9", 428.125, 233.0], ["M9", 428.125, 235.0], ["M9", 465.625, 65.0],
    ["M9", 465.625, 67.0], ["M9", 465.625, 69.0], ["M9", 465.625, 71.0], ["M9", 465.625, 73.0],
    ["M9", 465.625, 75.0], ["M9", 465.625, 77.0], ["M9", 465.625, 79.0], ["M9", 465.625, 81.0],
    ["M9", 465.625, 83.0], ["M9", 465.625, 85.0], ["M9", 478.125, 65.0], ["M9", 478.125, 67.0],
    ["M9", 478.125, 69.0], ["M9", 478.125, 71.0], ["M9", 478.125, 73.0], ["M9", 478.125, 75.0],
    ["M9", 478.125, 77.0], ["M9", 478.125, 79.0], ["M9", 478.125, 81.0], ["M9", 478.125, 83.0],
    ["M9", 478.125, 85.0], ["M9", 465.625, 165.0], ["M9", 465.625, 167.0], ["M9", 465.625, 169.0],
    ["M9", 465.625, 171.0], ["M9", 465.625, 173.0], ["M9", 465.625, 175.0], ["M9", 465.625, 177.0],
    ["M9", 465.625, 179.0], ["M9", 465.625, 181.0], ["M9", 465.625, 183.0], ["M9", 465.625, 185.0],
    ["M9", 478.125, 165.0], ["M9", 478.125, 167.0], ["M9", 478.125, 169.0], ["M9", 478.125, 171.0],
    ["M9", 478.125, 173.0], ["M9", 478.125, 175.0], ["M9", 478.125, 177.0], ["M9", 478.125, 179.0],
    ["M9", 478.125, 181.0], ["M9", 478.125, 183.0], ["M9", 478.125, 185.0]
]
sources.VSS = [
    ["M9", 21.875, 65.0], ["M9", 21.875, 67.0], ["M9", 21.875, 69.0], ["M9", 21.875, 71.0],
    ["M9", 21.875, 73.0], ["M9", 21.875, 75.0], ["M9", 21.875, 77.0], ["M9", 21.875, 79.0],
    ["M9", 21.875, 81.0], ["M9", 21.875, 83.0], ["M9", 21.875, 85.0], ["M9", 34.375, 65.0],
    ["M9", 34.375, 67.0], ["M9", 34.375, 69.0], ["M9", 34.375, 71.0], ["M9", 34.375, 73.0],
    ["M9", 34.375, 75.0], ["M9", 34.375, 77.0], ["M9", 34.375, 79.0], ["M9", 34.375, 81.0],
    ["M9", 34.375, 83.0], ["M9", 34.375, 85.0], ["M9", 21.875, 165.0], ["M9", 21.875, 167.0],
    ["M9", 21.875, 169.0], ["M9", 21.875, 171.0], ["M9", 21.875, 173.0], ["M9", 21.875, 175.0],
    ["M9", 21.875, 177.0], ["M9", 21.875, 179.0], ["M9", 21.875, 181.0], ["M9", 21.875, 183.0],
    ["M9", 21.875, 185.0], ["M9", 34.375, 165.0], ["M9", 34.375, 167.0], ["M9", 34.375, 169.0],
    ["M9", 34.375, 171.0], ["M9", 34.375, 173.0], ["M9", 34.375, 175.0], ["M9", 34.375, 177.0],
    ["M9", 34.375, 179.0], ["M9", 34.375, 181.0], ["M9", 34.375, 183.0], ["M9", 34.375, 185.0],
    ["M9", 71.875, 20.875], ["M9", 71.875, 22.641], ["M9", 71.875, 24.406], ["M9", 71.875, 26.172],
    ["M9", 71.875, 27.938], ["M9", 71.875, 29.703], ["M9", 71.875, 31.469], ["M9", 71.875, 33.234],
    ["M9", 71.875, 35.0], ["M9", 84.375, 20.875], ["M9", 84.375, 22.641], ["M9", 84.375, 24.406],
    ["M9", 84.375, 26.172], ["M9", 84.375, 27.938], ["M9", 84.375, 29.703], ["M9", 84.375, 31.469],
    ["M9", 84.375, 33.234], ["M9", 84.375, 35.0], ["M9", 71.875, 115.0], ["M9", 71.875, 117.0],
    ["M9", 71.875, 119.0], ["M9", 71.875, 121.0], ["M9", 71.875, 123.0], ["M9", 71.875, 125.0],
    ["M9", 71.875, 127.0], ["M9", 71.875, 129.0], ["M9", 71.875, 131.0], ["M9", 71.875, 133.0],
    ["M9", 71.875, 135.0], ["M9", 84.375, 115.0], ["M9", 84.375, 117.0], ["M9", 84.375, 119.0],
    ["M9", 84.375, 121.0], ["M9", 84.375, 123.0], ["M9", 84.375, 125.0], ["M9", 84.375, 127.0],
    ["M9", 84.375, 129.0], ["M9", 84.375, 131.0], ["M9", 84.375, 133.0], ["M9", 84.375, 135.0],
    ["M9", 71.875, 215.0], ["M9", 71.875, 217.0], ["M9", 71.875, 219.0], ["M9", 71.875, 221.0],
    ["M9", 71.875, 223.0], ["M9", 71.875, 225.0], ["M9", 71.875, 227.0], ["M9", 71.875, 229.0],
    ["M9", 71.875, 231.0], ["M9", 71.875, 233.0], ["M9", 71.875, 235.0], ["M9", 84.375, 215.0],
    ["M9", 84.375, 217.0], ["M9", 84.375, 219.0], ["M9", 84.375, 221.0], ["M9", 84.375, 223.0],
    ["M9", 84.375, 225.0], ["M9", 84.375, 227.0], ["M9", 84.375, 229.0], ["M9", 84.375, 231.0],
    ["M9", 84.375, 233.0], ["M9", 84.375, 235.0], ["M9", 121.875, 65.0], ["M9", 121.875, 67.0],
    ["M9", 121.875, 69.0], ["M9", 121.875, 71.0], ["M9", 121.875, 73.0], ["M9", 121.875, 75.0],
    ["M9", 121.875, 77.0], ["M9", 121.875, 79.0], ["M9", 121.875, 81.0], ["M9", 121.875, 83.0],
    ["M9", 121.875, 85.0], ["M9", 134.375, 65.0], ["M9", 134.375, 67.0], ["M9", 134.375, 69.0],
    ["M9", 134.375, 71.0], ["M9", 134.375, 73.0], ["M9", 134.375, 75.0], ["M9", 134.375, 77.0],
    ["M9", 134.375, 79.0], ["M9", 134.375, 81.0], ["M9", 134.375, 83.0], ["M9", 134.375, 85.0],
    ["M9", 121.875, 165.0], ["M9", 121.875, 167.0], ["M9", 121.875, 169.0], ["M9", 121.875, 171.0],
    ["M9", 121.875, 173.0], ["M9", 121.875, 175.0], ["M9", 121.875, 177.0], ["M9", 121.875, 179.0],
    ["M9", 121.875, 181.0], ["M9", 121.875, 183.0], ["M9", 121.875, 185.0], ["M9", 134.375, 165.0],
    ["M9", 134.375, 167.0], ["M9", 134.375, 169.0], ["M9", 134.375, 171.0], ["M9", 134.375, 173.0],
    ["M9", 134.375, 175.0], ["M9", 134.375, 177.0], ["M9", 134.375, 179.0], ["M9", 134.375, 181.0],
    ["M9", 134.375, 183.0], ["M9", 134.375, 185.0], ["M9", 171.875, 20.875], ["M9", 171.875, 22.641],
    ["M9", 171.875, 24.406], ["M9", 171.875, 26.172], ["M9", 171.875, 27.938], ["M9", 171.875, 29.703],
    ["M9", 171.875, 31.469], ["M9", 171.875, 33.234], ["M9", 171.875, 35.0], ["M9", 184.375, 20.875],
    ["M9", 184.375, 22.641], ["M9", 184.375, 24.406], ["M9", 184.375, 26.172], ["M9", 184.375, 27.938],
    ["M9", 184.375, 29.703], ["M9", 184.375, 31.469], ["M9", 184.375, 33.234], ["M9", 184.375, 35.0],
    ["M9", 171.875, 115.0], ["M9", 171.875, 117.0], ["M9", 171.875, 119.0], ["M9", 171.875, 121.0],
    ["M9", 171.875, 123.0], ["M9", 171.875, 125.0], ["M9", 171.875, 127.0], ["M9", 171.875, 129.0],
    ["M9", 171.875, 131.0], ["M9", 171.875, 133.0], ["M9", 171.875, 135.0], ["M9", 184.375, 115.0],
    ["M9", 184.375, 117.0], ["M9", 184.375, 119.0], ["M9", 184.375, 121.0], ["M9", 184.375, 123.0],
    ["M9", 184.375, 125.0], ["M9", 184.375, 127.0], ["M9", 184.375, 129.0], ["M9", 184.375, 131.0],
    ["M9", 184.375, 133.0], ["M9", 184.375, 135.0], ["M9", 171.875, 215.0], ["M9", 171.875, 217.0],
    ["M9", 171.875, 219.0], ["M9", 171.875, 221.0], ["M9", 171.875, 223.0], ["M9", 171.875, 225.0],
    ["M9", 171.875, 227.0], ["M9", 171.875, 229.0], ["M9", 171.875, 231.0], ["M9", 171.875, 233.0],
    ["M9", 171.875, 235.0], ["M9", 184.375, 215.0], ["M9", 184.375, 217.0], ["M9", 184.375, 219.0],
    ["M9", 184.375, 221.0], ["M9", 184.375, 223.0], ["M9", 184.375, 225.0], ["M9", 184.375, 227.0],
    ["M9", 184.375, 229.0], ["M9", 184.375, 231.0], ["M9", 184.375, 233.0], ["M9", 184.375, 235.0],
    ["M9", 221.875, 65.0], ["M9", 221.875, 67.0], ["M9", 221.875, 69.0], ["M9", 221.875, 71.0],
    ["M9", 221.875, 73.0], ["M9", 221.875, 75.0], ["M9", 221.875, 77.0], ["M9", 221.875, 79.0],
    ["M9", 221.875, 81.0], ["M9", 221.875, 83.0], ["M9", 221.875, 85.0], ["M9", 234.375, 65.0],
    ["M9", 234.375, 67.0], ["M9", 234.375, 69.0], ["M9", 234.375, 71.0], ["M9", 234.375, 73.0],
    ["M9", 234.375, 75.0], ["M9", 234.375, 77.0], ["M9", 234.375, 79.0], ["M9", 234.375, 81.0],
    ["M9", 234.375, 83.0], ["M9", 234.375, 85.0], ["M9", 221.875, 165.0], ["M9", 221.875, 167.0],
    ["M9", 221.875, 169.0], ["M9", 221.875, 171.0], ["M9", 221.875, 173.0], ["M9", 221.875, 175.0],
    ["M9", 221.875, 177.0], ["M9", 221.875, 179.0], ["M9", 221.875, 181.0], ["M9", 221.875, 183.0],
    ["M9", 221.875, 185.0], ["M9", 234.375, 165.0], ["M9", 234.375, 167.0], ["M9", 234.375, 169.0],
    ["M9", 234.375, 171.0], ["M9", 234.375, 173.0], ["M9", 234.375, 175.0], ["M9", 234.375, 177.0],
    ["M9", 234.375, 179.0], ["M9", 234.375, 181.0], ["M9", 234.375, 183.0], ["M9", 234.375, 185.0],
    ["M9", 271.875, 20.875], ["M9", 271.875, 22.641], ["M9", 271.875, 24.406], ["M9", 271.875, 26.172],
    ["M9", 271.875, 27.938], ["M9", 271.875, 29.703], ["M9", 271.875, 31.469], ["M9", 271.875, 33.234],
    ["M9", 271.875, 35.0], ["M9", 284.375, 20.875], ["M9", 284.375, 22.641], ["M9", 284.375, 24.406],
    ["M9", 284.375, 26.172], ["M9", 284.375, 27.938], ["M9", 284.375, 29.703], ["M9", 284.375, 31.469],
    ["M9", 284.375, 33.234], ["M9", 284.375, 35.0], ["M9", 271.875, 115.0], ["M9", 271.875, 117.0],
    ["M9", 271.875, 119.0], ["M9", 271.875, 121.0], ["M9", 271.875, 123.0], ["M9", 271.875, 125.0],
    ["M9", 271.875, 127.0], ["M9", 271.875, 129.0], ["M9", 271.875, 131.0], ["M9", 271.875, 133.0],
    ["M9", 271.875, 135.0], ["M9", 284.375, 115.0], ["M9", 284.375, 117.0], ["M9", 284.375, 119.0],
    ["M9", 284.375, 121.0], ["M9", 284.375, 123.0], ["M9", 284.375, 125.0], ["M9", 284.375, 127.0],
    ["M9", 284.375, 129.0], ["M9", 284.375, 131.0], ["M9", 284.375, 133.0], ["M9", 284.375, 135.0],
    ["M9", 271.875, 215.0], ["M9", 271.875, 217.0], ["M9", 271.875, 219.0], ["M9", 271.875, 221.0],
    ["M9", 271.875, 223.0], ["M9", 271.875, 225.0], ["M9", 271.875, 227.0], ["M9", 271.875, 229.0],
    ["M9", 271.875, 231.0], ["M9", 271.875, 233.0], ["M9", 271.875, 235.0], ["M9", 284.375, 215.0],
    ["M9", 284.375, 217.0], ["M9", 284.375, 219.0], ["M9", 284.375, 221.0], ["M9", 284.375, 223.0],
    ["M9", 284.375, 225.0], ["M9", 284.375, 227.0], ["M9", 284.375, 229.0], ["M9", 284.375, 231.0],
    ["M9", 284.375, 233.0], ["M9", 284.375, 235.0], ["M9", 321.875, 65.0], ["M9", 321.875, 67.0],
    ["M9", 321.875, 69.0], ["M9", 321.875, 71.0], ["M9", 321.875, 73.0], ["M9", 321.875, 75.0],
    ["M9", 321.875, 77.0], ["M9", 321.875, 79.0], ["M9", 321.875, 81.0], ["M9", 321.875, 83.0],
    ["M9", 321.875, 85.0], ["M9", 334.375, 65.0], ["M9", 334.375, 67.0], ["M9", 334.375, 69.0],
    ["M9", 334.375, 71.0], ["M9", 334.375, 73.0], ["M9", 334.375, 75.0], ["M9", 334.375, 77.0],
    ["M9", 334.375, 79.0], ["M9", 334.375, 81.0], ["M9", 334.375, 83.0], ["M9", 334.375, 85.0],
    ["M9", 321.875, 165.0], ["M9", 321.875, 167.0], ["M9", 321.875, 169.0], ["M9", 321.875, 171.0],
    ["M9", 321.875, 173.0], ["M9", 321.875, 175.0], ["M9", 321.875, 177.0], ["M9", 321.875, 179.0],
    ["M9", 321.875, 181.0], ["M9", 321.875, 183.0], ["M9", 321.875, 185.0], ["M9", 334.375, 165.0],
    ["M9", 334.375, 167.0], ["M9", 334.375, 169.0], ["M9", 334.375, 171.0], ["M9", 334.375, 173.0],
    ["M9", 334.375, 175.0], ["M9", 334.375, 177.0], ["M9", 334.375, 179.0], ["M9", 334.375, 181.0],
    ["M9", 334.375, 183.0], ["M9", 334.375, 185.0], ["M9", 371.875, 20.875], ["M9", 371.875, 22.641],
    ["M9", 371.875, 24.406], ["M9", 371.875, 26.172], ["M9", 371.875, 27.938], ["M9", 371.875, 29.703],
    ["M9", 371.875, 31.469], ["M9", 371.875, 33.234], ["M9", 371.875, 35.0], ["M9", 384.375, 20.875],
    ["M9", 384.375, 22.641], ["M9", 384.375, 24.406], ["M9", 384.375, 26.172], ["M9", 384.375, 27.938],
    ["M9", 384.375, 29.703], ["M9", 384.375, 31.469], ["M9", 384.375, 33.234], ["M9", 384.375, 35.0],
    ["M9", 371.875, 115.0], ["M9", 371.875, 117.0], ["M9", 371.875, 119.0], ["M9", 371.875, 121.0],
    ["M9", 371.875, 123.0], ["M9", 371.875, 125.0], ["M9", 371.875, 127.0], ["M9", 371.875, 129.0],
    ["M9", 371.875, 131.0], ["M9", 371.875, 133.0], ["M9", 371.875, 135.0], ["M9", 384.375, 115.0],
    ["M9", 384.375, 117.0], ["M9", 384.375, 119.0], ["M9", 384.375, 121.0], ["M9", 384.375, 123.0],
    ["M9", 384.375, 125.0], ["M9", 384.375, 127.0], ["M9", 384.375, 129.0], ["M9", 384.375, 131.0],
    ["M9", 384.375, 133.0], ["M9", 384.375, 135.0], ["M9", 371.875, 215.0], ["M9", 371.875, 217.0],
    ["M9", 371.875, 219.0], ["M9", 371.875, 221.0], ["M9", 371.875, 223.0], ["M9", 371.875, 225.0],
    ["M9", 371.875, 227.0], ["M9", 371.875, 229.0], ["M9", 371.875, 231.0], ["M9", 371.875, 233.0],
    ["M9", 371.875, 235.0], ["M9", 384.375, 215.0], ["M9", 384.375, 217.0], ["M9", 384.375, 219.0],
    ["M9", 384.375, 221.0], ["M9", 384.375, 223.0], ["M9", 384.375, 225.0], ["M9", 384.375, 227.0],
    ["M9", 384.375, 229.0], ["M9", 384.375, 231.0], ["M9", 384.375, 233.0], ["M9", 384.375, 235.0],
    ["M9", 421.875, 65.0], ["M9", 421.875, 67.0], ["M9", 421.875, 69.0], ["M9", 421.875, 71.0],
    ["M9", 421.875, 73.0], ["M9", 421.875, 75.0], ["M9", 421.875, 77.0], ["M9", 421.875, 79.0],
    ["M9", 421.875, 81.0], ["M9", 421.875, 83.0], ["M9", 421.875, 85.0], ["M9", 434.375, 65.0],
    ["M9", 434.375, 67.0], ["M9", 434.375, 69.0], ["M9", 434.375, 71.0], ["M9", 434.375, 73.0],
    ["M9", 434.375, 75.0], ["M9", 434.375, 77.0], ["M9", 434.375, 79.0], ["M9", 434.375, 81.0],
    ["M9", 434.375, 83.0], ["M9", 434.375, 85.0], ["M9", 421.875, 165.0], ["M9", 421.875, 167.0],
    ["M9", 421.875, 169.0], ["M9", 421.875, 171.0], ["M9", 421.875, 173.0], ["M9", 421.875, 175.0],
    ["M9", 421.875, 177.0], ["M9", 421.875, 179.0], ["M9", 421.875, 181.0], ["M9", 421.875, 183.0],
    ["M9", 421.875, 185.0], ["M9", 434.375, 165.0], ["M9", 434.375, 167.0], ["M9", 434.375, 169.0],
    ["M9", 434.375, 171.0], ["M9", 434.375, 173.0], ["M9", 434.375, 175.0], ["M9", 434.375, 177.0],
    ["M9", 434.375, 179.0], ["M9", 434.375, 181.0], ["M9", 434.375, 183.0], ["M9", 434.375, 185.0],
    ["M9", 471.875, 20.875], ["M9", 471.875, 22.641], ["M9", 471.875, 24.406], ["M9", 471.875, 26.172],
    ["M9", 471.875, 27.938], ["M9", 471.875, 29.703], ["M9", 471.875, 31.469], ["M9", 471.875, 33.234],
    ["M9", 471.875, 35.0], ["M9", 484.375, 20.875], ["M9", 484.375, 22.641], ["M9", 484.375, 24.406],
    ["M9", 484.375, 26.172], ["M9", 484.375, 27.938], ["M9", 484.375, 29.703], ["M9", 484.375, 31.469],
    ["M9", 484.375, 33.234], ["M9", 484.375, 35.0], ["M9", 471.875, 115.0], ["M9", 471.875, 117.0],
    ["M9", 471.875, 119.0], ["M9", 471.875, 121.0], ["M9", 471.875, 123.0], ["M9", 471.875, 125.0],
    ["M9", 471.875, 127.0], ["M9", 471.875, 129.0], ["M9", 471.875, 131.0], ["M9", 471.875, 133.0],
    ["M9", 471.875, 135.0], ["M9", 484.375, 115.0], ["M9", 484.375, 117.0], ["M9", 484.375, 119.0],
    ["M9", 484.375, 121.0], ["M9", 484.375, 123.0], ["M9", 484.375, 125.0], ["M9", 484.375, 127.0],
    ["M9", 484.375, 129.0], ["M9", 484.375, 131.0], ["M9", 484.375, 133.0], ["M9", 484.375, 135.0],
    ["M9", 471.875, 215.0], ["M9", 471.875, 217.0], ["M9", 471.875, 219.0], ["M9", 471.875, 221.0],
    ["M9", 471.875, 223.0], ["M9", 471.875, 225.0], ["M9", 471.875, 227.0], ["M9", 471.875, 229.0],
    ["M9", 471.875, 231.0], ["M9", 471.875, 233.0], ["M9", 471.875, 235.0], ["M9", 484.375, 215.0],
    ["M9", 484.375, 217.0], ["M9", 484.375, 219.0], ["M9", 484.375, 221.0], ["M9", 484.375, 223.0],
    ["M9", 484.375, 225.0], ["M9", 484.375, 227.0], ["M9", 484.375, 229.0], ["M9", 484.375, 231.0],
    ["M9", 484.375, 233.0], ["M9", 484.375, 235.0]
]
