include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[vars]
engine_views = "build/engine/views"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "ksap_engine"
lef = "$engine_views/ksap_engine.lef"
gds = "$engine_views/ksap_engine.gds"
lib = { slow = "$engine_views/ksap_engine_slow.lib", typical = "$engine_views/ksap_engine_typical.lib", fast = "$engine_views/ksap_engine_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "pin resets, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request*"]
reason = "APB request into the core, two stages in u_apb_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge*"]
reason = "core acknowledge back to the APB side, two stages in u_apb_slave.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_tree.core_in_reset*"]
reason = "core reset flag to the APB side, two stages in u_apb_slave.u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.irq_level*"]
reason = "interrupt level to the APB side, two stages in u_irq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.address*", "u_apb_slave.write*"]
reason = "address, direction and write data are held by the APB side while its request is high, and the core samples them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data*", "u_apb_regs.error*"]
reason = "read data and error are held by the core while its acknowledge is high, and the APB side samples them only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
reason = "in functional mode scan_en is 0, so every engine scan flop selects its D input and nothing on the engine scan inputs is captured; the functional SDC drops only their setup check, and shift mode times them at 10 ns"

[[allow]]
what = "unread_input"
names = ["apb_addr[1]", "apb_addr[0]"]
reason = "registers lie at word addresses, so bits 1:0 of the byte address are not read (Kielder-SAP interface, Cluster ports and APB registers)"

[[allow]]
what = "unread_input"
names = [
    "apb_wdata[31]", "apb_wdata[30]", "apb_wdata[29]", "apb_wdata[28]", "apb_wdata[27]", "apb_wdata[26]", "apb_wdata[25]", "apb_wdata[24]",
    "apb_wdata[23]", "apb_wdata[22]", "apb_wdata[21]", "apb_wdata[20]", "apb_wdata[19]", "apb_wdata[18]", "apb_wdata[17]", "apb_wdata[16]",
]
reason = "no writable field lies above bit 15, so bits 31:16 of the write data are not read (Kielder-SAP interface, Cluster ports and APB registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage = "layout"
reason = "the top's flops become scan flops and chains 16 and 17 are stitched through them after placement, and the clock gates that synthesis inferred take scan_en as their test enable"

# sources written by flow/cluster/power_sources.tcl from the power grid stage
[power]
sources.VDD = [
    ["M9", 8.100, 27.000], ["M9", 8.100, 81.000], ["M9", 8.100, 135.000], ["M9", 8.100, 189.000], ["M9", 8.100, 243.000],
    ["M9", 8.100, 297.000], ["M9", 8.100, 351.000], ["M9", 8.100, 405.000], ["M9", 8.100, 459.000], ["M9", 8.100, 513.000],
    ["M9", 62.100, 27.000], ["M9", 62.100, 81.000], ["M9", 62.100, 135.000], ["M9", 62.100, 189.000], ["M9", 62.100, 243.000],
    ["M9", 62.100, 297.000], ["M9", 62.100, 351.000], ["M9", 62.100, 405.000], ["M9", 62.100, 459.000], ["M9", 62.100, 513.000],
    ["M9", 116.100, 27.000], ["M9", 116.100, 81.000], ["M9", 116.100, 135.000], ["M9", 116.100, 189.000], ["M9", 116.100, 243.000],
    ["M9", 116.100, 297.000], ["M9", 116.100, 351.000], ["M9", 116.100, 405.000], ["M9", 116.100, 459.000], ["M9", 116.100, 513.000],
    ["M9", 170.100, 27.000], ["M9", 170.100, 81.000], ["M9", 170.100, 135.000], ["M9", 170.100, 189.000], ["M9", 170.100, 243.000],
    ["M9", 170.100, 297.000], ["M9", 170.100, 351.000], ["M9", 170.100, 405.000], ["M9", 170.100, 459.000], ["M9", 170.100, 513.000],
    ["M9", 224.100, 27.000], ["M9", 224.100, 81.000], ["M9", 224.100, 135.000], ["M9", 224.100, 189.000], ["M9", 224.100, 243.000],
    ["M9", 224.100, 297.000], ["M9", 224.100, 351.000], ["M9", 224.100, 405.000], ["M9", 224.100, 459.000], ["M9", 224.100, 513.000],
    ["M9", 278.100, 27.000], ["M9", 278.100, 81.000], ["M9", 278.100, 135.000], ["M9", 278.100, 189.000], ["M9", 278.100, 243.000],
    ["M9", 278.100, 297.000], ["M9", 278.100, 351.000], ["M9", 278.100, 405.000], ["M9", 278.100, 459.000], ["M9", 278.100, 513.000],
    ["M9", 332.100, 27.000], ["M9", 332.100, 81.000], ["M9", 332.100, 135.000], ["M9", 332.100, 189.000], ["M9", 332.100, 243.000],
    ["M9", 332.100, 297.000], ["M9", 332.100, 351.000], ["M9", 332.100, 405.000], ["M9", 332.100, 459.000], ["M9", 332.100, 513.000],
    ["M9", 386.100, 27.000], ["M9", 386.100, 81.000], ["M9", 386.100, 135.000], ["M9", 386.100, 189.000], ["M9", 386.100, 243.000],
    ["M9", 386.100, 297.000], ["M9", 386.100, 351.000], ["M9", 386.100, 405.000], ["M9", 386.100, 459.000], ["M9", 386.100, 513.000],
    ["M9", 440.100, 27.000], ["M9", 440.100, 81.000], ["M9", 440.100, 135.000], ["M9", 440.100, 189.000], ["M9", 440.100, 243.000],
    ["M9", 440.100, 297.000], ["M9", 440.100, 351.000], ["M9", 440.100, 405.000], ["M9", 440.100, 459.000], ["M9", 440.100, 513.000],
    ["M9", 494.100, 27.000], ["M9", 494.100, 81.000], ["M9", 494.100, 135.000], ["M9", 494.100, 189.000], ["M9", 494.100, 243.000],
    ["M9", 494.100, 297.000], ["M9", 494.100, 351.000], ["M9", 494.100, 405.000], ["M9", 494.100, 459.000], ["M9", 494.100, 513.000],
    ["M9", 548.100, 27.000], ["M9", 548.100, 81.000], ["M9", 548.100, 135.000], ["M9", 548.100, 189.000], ["M9", 548.100, 243.000],
    ["M9", 548.100, 297.000], ["M9", 548.100, 351.000], ["M9", 548.100, 405.000], ["M9", 548.100, 459.000], ["M9", 548.100, 513.000],
    ["M9", 602.100, 27.000], ["M9", 602.100, 81.000], ["M9", 602.100, 135.000], ["M9", 602.100, 189.000], ["M9", 602.100, 243.000],
    ["M9", 602.100, 297.000], ["M9", 602.100, 351.000], ["M9", 602.100, 405.000], ["M9", 602.100, 459.000], ["M9", 602.100, 513.000],
    ["M9", 656.100, 27.000], ["M9", 656.100, 81.000], ["M9", 656.100, 135.000], ["M9", 656.100, 189.000], ["M9", 656.100, 243.000],
    ["M9", 656.100, 297.000], ["M9", 656.100, 351.000], ["M9", 656.100, 405.000], ["M9", 656.100, 459.000], ["M9", 656.100, 513.000],
    ["M9", 710.100, 27.000], ["M9", 710.100, 81.000], ["M9", 710.100, 135.000], ["M9", 710.100, 189.000], ["M9", 710.100, 243.000],
    ["M9", 710.100, 297.000], ["M9", 710.100, 351.000], ["M9", 710.100, 405.000], ["M9", 710.100, 459.000], ["M9", 710.100, 513.000],
    ["M9", 764.100, 27.000], ["M9", 764.100, 81.000], ["M9", 764.100, 135.000], ["M9", 764.100, 189.000], ["M9", 764.100, 243.000],
    ["M9", 764.100, 297.000], ["M9", 764.100, 351.000], ["M9", 764.100, 405.000], ["M9", 764.100, 459.000], ["M9", 764.100, 513.000],
    ["M9", 818.100, 27.000], ["M9", 818.100, 81.000], ["M9", 818.100, 135.000], ["M9", 818.100, 189.000], ["M9", 818.100, 243.000],
    ["M9", 818.100, 297.000], ["M9", 818.100, 351.000], ["M9", 818.100, 405.000], ["M9", 818.100, 459.000], ["M9", 818.100, 513.000],
    ["M9", 872.100, 27.000], ["M9", 872.100, 81.000], ["M9", 872.100, 135.000], ["M9", 872.100, 189.000], ["M9", 872.100, 243.000],
    ["M9", 872.100, 297.000], ["M9", 872.100, 351.000], ["M9", 872.100, 405.000], ["M9", 872.100, 459.000], ["M9", 872.100, 513.000],
    ["M9", 926.100, 27.000], ["M9", 926.100, 81.000], ["M9", 926.100, 135.000], ["M9", 926.100, 189.000], ["M9", 926.100, 243.000],
    ["M9", 926.100, 297.000], ["M9", 926.100, 351.000], ["M9", 926.100, 405.000], ["M9", 926.100, 459.000], ["M9", 926.100, 513.000],
    ["M9", 980.100, 27.000], ["M9", 980.100, 81.000], ["M9", 980.100, 135.000], ["M9", 980.100, 189.000], ["M9", 980.100, 243.000],
    ["M9", 980.100, 297.000], ["M9", 980.100, 351.000], ["M9", 980.100, 405.000], ["M9", 980.100, 459.000], ["M9", 980.100, 513.000],
    ["M9", 1034.100, 27.000], ["M9", 1034.100, 81.000], ["M9", 1034.100, 135.000], ["M9", 1034.100, 189.000], ["M9", 1034.100, 243.000],
    ["M9", 1034.100, 297.000], ["M9", 1034.100, 351.000], ["M9", 1034.100, 405.000], ["M9", 1034.100, 459.000], ["M9", 1034.100, 513.000],
]
sources.VSS = [
    ["M9", 35.100, 54.000], ["M9", 35.100, 108.000], ["M9", 35.100, 162.000], ["M9", 35.100, 216.000], ["M9", 35.100, 270.000],
    ["M9", 35.100, 324.000], ["M9", 35.100, 378.000], ["M9", 35.100, 432.000], ["M9", 35.100, 486.000], ["M9", 89.100, 54.000],
    ["M9", 89.100, 108.000], ["M9", 89.100, 162.000], ["M9", 89.100, 216.000], ["M9", 89.100, 270.000], ["M9", 89.100, 324.000],
    ["M9", 89.100, 378.000], ["M9", 89.100, 432.000], ["M9", 89.100, 486.000], ["M9", 143.100, 54.000], ["M9", 143.100, 108.000],
    ["M9", 143.100, 162.000], ["M9", 143.100, 216.000], ["M9", 143.100, 270.000], ["M9", 143.100, 324.000], ["M9", 143.100, 378.000],
    ["M9", 143.100, 432.000], ["M9", 143.100, 486.000], ["M9", 197.100, 54.000], ["M9", 197.100, 108.000], ["M9", 197.100, 162.000],
    ["M9", 197.100, 216.000], ["M9", 197.100, 270.000], ["M9", 197.100, 324.000], ["M9", 197.100, 378.000], ["M9", 197.100, 432.000],
    ["M9", 197.100, 486.000], ["M9", 251.100, 54.000], ["M9", 251.100, 108.000], ["M9", 251.100, 162.000], ["M9", 251.100, 216.000],
    ["M9", 251.100, 270.000], ["M9", 251.100, 324.000], ["M9", 251.100, 378.000], ["M9", 251.100, 432.000], ["M9", 251.100, 486.000],
    ["M9", 305.100, 54.000], ["M9", 305.100, 108.000], ["M9", 305.100, 162.000], ["M9", 305.100, 216.000], ["M9", 305.100, 270.000],
    ["M9", 305.100, 324.000], ["M9", 305.100, 378.000], ["M9", 305.100, 432.000], ["M9", 305.100, 486.000], ["M9", 359.100, 54.000],
    ["M9", 359.100, 108.000], ["M9", 359.100, 162.000], ["M9", 359.100, 216.000], ["M9", 359.100, 270.000], ["M9", 359.100, 324.000],
    ["M9", 359.100, 378.000], ["M9", 359.100, 432.000], ["M9", 359.100, 486.000], ["M9", 413.100, 54.000], ["M9", 413.100, 108.000],
    ["M9", 413.100, 162.000], ["M9", 413.100, 216.000], ["M9", 413.100, 270.000], ["M9", 413.100, 324.000], ["M9", 413.100, 378.000],
    ["M9", 413.100, 432.000], ["M9", 413.100, 486.000], ["M9", 467.100, 54.000], ["M9", 467.100, 108.000], ["M9", 467.100, 162.000],
    ["M9", 467.100, 216.000], ["M9", 467.100, 270.000], ["M9", 467.100, 324.000], ["M9", 467.100, 378.000], ["M9", 467.100, 432.000],
    ["M9", 467.100, 486.000], ["M9", 521.100, 54.000], ["M9", 521.100, 108.000], ["M9", 521.100, 162.000], ["M9", 521.100, 216.000],
    ["M9", 521.100, 270.000], ["M9", 521.100, 324.000], ["M9", 521.100, 378.000], ["M9", 521.100, 432.000], ["M9", 521.100, 486.000],
    ["M9", 575.100, 54.000], ["M9", 575.100, 108.000], ["M9", 575.100, 162.000], ["M9", 575.100, 216.000], ["M9", 575.100, 270.000],
    ["M9", 575.100, 324.000], ["M9", 575.100, 378.000], ["M9", 575.100, 432.000], ["M9", 575.100, 486.000], ["M9", 629.100, 54.000],
    ["M9", 629.100, 108.000], ["M9", 629.100, 162.000], ["M9", 629.100, 216.000], ["M9", 629.100, 270.000], ["M9", 629.100, 324.000],
    ["M9", 629.100, 378.000], ["M9", 629.100, 432.000], ["M9", 629.100, 486.000], ["M9", 683.100, 54.000], ["M9", 683.100, 108.000],
    ["M9", 683.100, 162.000], ["M9", 683.100, 216.000], ["M9", 683.100, 270.000], ["M9", 683.100, 324.000], ["M9", 683.100, 378.000],
    ["M9", 683.100, 432.000], ["M9", 683.100, 486.000], ["M9", 737.100, 54.000], ["M9", 737.100, 108.000], ["M9", 737.100, 162.000],
    ["M9", 737.100, 216.000], ["M9", 737.100, 270.000], ["M9", 737.100, 324.000], ["M9", 737.100, 378.000], ["M9", 737.100, 432.000],
    ["M9", 737.100, 486.000], ["M9", 791.100, 54.000], ["M9", 791.100, 108.000], ["M9", 791.100, 162.000], ["M9", 791.100, 216.000],
    ["M9", 791.100, 270.000], ["M9", 791.100, 324.000], ["M9", 791.100, 378.000], ["M9", 791.100, 432.000], ["M9", 791.100, 486.000],
    ["M9", 845.100, 54.000], ["M9", 845.100, 108.000], ["M9", 845.100, 162.000], ["M9", 845.100, 216.000], ["M9", 845.100, 270.000],
    ["M9", 845.100, 324.000], ["M9", 845.100, 378.000], ["M9", 845.100, 432.000], ["M9", 845.100, 486.000], ["M9", 899.100, 54.000],
    ["M9", 899.100, 108.000], ["M9", 899.100, 162.000], ["M9", 899.100, 216.000], ["M9", 899.100, 270.000], ["M9", 899.100, 324.000],
    ["M9", 899.100, 378.000], ["M9", 899.100, 432.000], ["M9", 899.100, 486.000], ["M9", 953.100, 54.000], ["M9", 953.100, 108.000],
    ["M9", 953.100, 162.000], ["M9", 953.100, 216.000], ["M9", 953.100, 270.000], ["M9", 953.100, 324.000], ["M9", 953.100, 378.000],
    ["M9", 953.100, 432.000], ["M9", 953.100, 486.000], ["M9", 1007.100, 54.000], ["M9", 1007.100, 108.000], ["M9", 1007.100, 162.000],
    ["M9", 1007.100, 216.000], ["M9", 1007.100, 270.000], ["M9", 1007.100, 324.000], ["M9", 1007.100, 378.000], ["M9", 1007.100, 432.000],
    ["M9", 1007.100, 486.000], ["M9", 1061.100, 54.000], ["M9", 1061.100, 108.000], ["M9", 1061.100, 162.000], ["M9", 1061.100, 216.000],
    ["M9", 1061.100, 270.000], ["M9", 1061.100, 324.000], ["M9", 1061.100, 378.000], ["M9", 1061.100, 432.000], ["M9", 1061.100, 486.000],
]
