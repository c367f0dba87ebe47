# Alewife-RDC sign-off configuration

include = ["signoff/alewife_rdc.limits.toml", "signoff/alewife_rdc.power.toml"]
design = "design.json"
patience = 4

[vars]
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# The vars let a check run on an earlier database and its own stream:
# -D odb=build/flow/2_1_floorplan.odb -D gds=build/scratch/grid.gds
[files]
synth = "build/flow/1_synth.v"
odb = "$odb"
gds = "$gds"

# Seven-layer platform
# The database is built on the derived technology LEF, which has no M8, M9 or
# their vias, and its RC rules stop at M7 to match.

[platform]
lef = [
    "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

# Hand-off views
# make views writes them from the final database, and views/ keeps the
# copies that are handed to the SoC.

[[rebuilt]]
committed = "views/alewife_rdc.lef"
built = "build/flow/views/alewife_rdc.lef"

[[rebuilt]]
committed = "views/alewife_rdc_*.lib"
built = "build/flow/views/alewife_rdc_*.lib"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Table macro

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Port budgets that the locked limits leave out

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["afe_valid", "afe_sample"]
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["afe_vga_code", "afe_offset_code"]
modes = ["shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["det_valid", "det_sample", "det_bit"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 1.6]

# Crossings between clk and hclk, and the asynchronous core reset

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.sync_first", "u_reset_host.sync_first"]
modes = ["func"]
reason = "rst_n is asynchronous to both clocks and passes a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
to = ["u_regs.u_req_sync.sync_first"]
gated_by = ["u_reset_core.sync_last"]
reason = "the four-phase request from hclk, cleared by the synchronized core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
to = ["u_ahb_slave.u_ack_sync.sync_first"]
gated_by = ["u_reset_host.sync_last"]
reason = "the acknowledge back to hclk, cleared by the hclk copy of the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_addr", "u_ahb_slave.hold_wdata", "u_ahb_slave.hold_write"]
reason = "holding registers, loaded only for a new request and stable until the core has seen req through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "the response is registered before ack rises and is sampled in hclk only after ack has passed its synchronizer"

# Coverage exclusions

[[coverage.exclude]]
module = "rdc_regs"
text = ["if (!table_busy) begin"]
reason = "A table access enters TABLE_WAIT only with table_en at 0. table_en last changed in the DECODE state of an earlier access more than 20 clk cycles before, because ack of that access must pass into hclk and fall again, and the next req must pass back into clk, also when hresetn has cut the access. Updates in flight drain within five cycles of table_en falling, so table_busy is always low in TABLE_WAIT. A core reset clears table_en and the update flags together. The assertion table_wait_idle in rdc_regs checks this in every bench run on the RTL."

# Inputs that the slave does not read

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave ignores hburst and hprot, and treats BUSY as IDLE, so only htrans[1] is read"

# Pin order, committed for the SoC floorplan

[[rebuilt]]
committed = "views/alewife_rdc_pins.csv"
built = "build/flow/alewife_rdc_pins.csv"

# Own checks, each seen to fail on a planted fault

[[fault]]
name = "reset_x_offset"
patch = "tests/faults/reset_x_offset.patch"
command = "make reset-x"
says = "check_reset_x: FAIL"
release = true

[[fault]]
name = "scan_chain_order"
patch = "tests/faults/scan_chain_order.patch"
command = "make scan-shift"
says = "cells hold the wrong bit"
release = true
needs = ["build/flow/6_final.odb", "build/flow/6_final.v", "build/platform/asap7_7m/lib/NLDM/*_TT_*"]

[[fault]]
name = "slvt_everywhere"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/slvt_everywhere.tcl"
command = "python3 scripts/check_slvt.py build/flow/6_final.odb"
says = "check_slvt: FAIL"
release = true
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "straps_doubled"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/straps_doubled.tcl"
command = "python3 scripts/check_straps.py build/flow/6_final.odb"
says = "check_straps: FAIL"
release = true
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "gds_on_m8"
build = "$PYTHON_EXE tests/faults/gds_on_m8.py"
command = "$PYTHON_EXE scripts/check_gds_layers.py build/flow/6_final.gds"
says = "shapes above M7"
release = true
needs = ["build/flow/6_final.gds"]

[[fault]]
name = "chain_cut"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/chain_cut.tcl"
command = "python3 scripts/check_chains.py build/flow/6_final.odb"
says = "check_chains: FAIL"
release = true
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "pin_on_wrong_edge"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/pin_on_wrong_edge.tcl"
command = "openroad -python -exit -threads 2 scripts/check_floorplan.py"
says = "check_floorplan: FAIL"
release = true
needs = ["build/flow/3_4_detail_place.odb", "build/flow/2_2_scan.odb"]
