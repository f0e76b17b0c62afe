# A slow link reset: 3 pF more on the net that the front-end link
# synchronizer drives, so that the core link reset reaches its registers
# nanoseconds later. The link reset paths must fail at slow.
set_load 3.0 [get_nets core_link_rst_n]
