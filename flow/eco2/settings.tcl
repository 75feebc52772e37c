# ECO 2 on the routed top of release 1.2: the rlast check of the read master, on spares

# Hold padding between the port buffer and the pin register, taken from the spine's groups as
# named here. The rd_axi_rresp[1] path into data_error, with the same budget and clock, takes
# 176.1 ps at SS and 92.3 ps at FF from the pin to D (release 1.2's finish, runs/eco2.rst). The
# stages alternate between the two groups nearest the pin, so that each drives a wire of one
# group pitch (17 to 29 ps at FF), and the inverters come in pairs. Three stages more, through a
# third group, made the path 445 ps at SS, past the 400 ps input budget.
set eco2_padding {
    g02 inv1
    g01 inv1
    g02 inv2
    g01 inv2
    g02 buf
}

# The beat count's registers stand 145 um north of the error gate. The gate's output reached the
# compare with a 415 ps slew at SS, past the 320 ps limit, so two buffers of groups on the way
# repeat it.
set eco2_repeaters {
    g13 buf
    g08 buf
}

# Layers of the change: the cells' pins are reached from M2 and the rd_axi_rlast pin is on M3.
set eco2_bottom_layer M2
set eco2_top_layer    M3
