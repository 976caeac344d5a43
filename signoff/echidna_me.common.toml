# Parts that every layout shares: macros, scan and allowances. The modes are each grade's own, since
# the functional constraints take the grade's period.

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the first global placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["pix_prev_tlast", "pix_next_tlast"]
reason = "the refill counts beats to find strip and row ends; the interface specification leaves the pixel streams' tlast unchecked"
