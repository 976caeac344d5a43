# Parts that the base and the changed layout share: macros, modes, scan and allowances

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the first global placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["pix_prev_tlast", "pix_next_tlast"]
reason = "the refill counts beats to find strip and row ends; the interface specification leaves the pixel streams' tlast unchecked"
