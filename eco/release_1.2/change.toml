# Release 1.2 on release 1.1's routed layout: the bridge raises its request only outside fabric reset. The
# synchronized fabric reset is ANDed into the input of the request register's next-state gate that carries start,
# so the registers that start also loads (offset, direction and write data) keep their enable as it is.
register = "u_bridge.request"
data_pin = "D"
held = ["u_bridge.request_address[*]", "u_bridge.request_write", "u_bridge.request_wdata[*]"]
cone_depth = 6
term = "u_bridge.u_fabric_reset.u_second"
net = "patch_1_2_request_set"

# An AO22 with its second pair left on the group's tie is a two-input AND.
[spare]
unit = "bridge"
master = "AO22x1_ASAP7_75t_L"
signal_pin = "A1"
term_pin = "A2"
output = "Y"
