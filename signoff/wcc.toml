include = "signoff/wcc.limits.toml"
design = "designs/wcc.json"
patience = 6

[files]
synth = "build/wcc/synth.v"
odb = "build/wcc/final.odb"
gds = "build/wcc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "wcc_engine"
lef = "build/wcc_engine/wcc_engine.lef"
gds = "build/wcc_engine/final.gds"
lib = { slow = "build/wcc_engine/wcc_engine_slow.lib", typical = "build/wcc_engine/wcc_engine_typ.lib", fast = "build/wcc_engine/wcc_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/wcc/constraints.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/wcc/constraints.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["req", "ack", "core_running"]
reason = "request, acknowledge and running flag of the AHB handshake, each a level held until answered; synthesis names each flip-flop after the net it drives at the top (req from the bridge, ack and core_running from the register file)"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata", "ack_error", "ack_rdata"]
reason = "request and answer words, loaded only while the handshake level is low and read only after it is seen high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the reset synchronizer of their own domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en low, so the scan inputs reach the engines' chains without effect; shift mode times them against the chain's clock"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the AHB-Lite slave takes single transfers: htrans[1] alone tells an active transfer from an idle one, and burst type and protection change no answer"

# the change stage after routing may only resize cells and add buffers and delay cells; the
# ports, the outline and the clock tree stay as the route stage left them
[frozen]
start = "build/wcc/route.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the change stage after routing repairs slew, capacitance, antennas and output hold on the routed top"
