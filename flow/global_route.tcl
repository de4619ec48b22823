# Global routing settings
source [file join [file dirname [info script]] padding.tcl]

# met1 and met2 carry the pin access of the dense window logic, so they keep
# the platform's 0.2. met3 and met4 see few pins and are derated by 0.1 only.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
