# Padding of the store's drain port cells and the seed write queue (sourced
# before each legalization)
#
# The drain port muxes have the block's highest pin density, and the tree's
# buffers and the scan hold cells were legalized in among them: one 10 x 13
# um spot went from 0.51 to 0.91 utilization and 20 signal pins per um2 in
# the tree stage, and the detailed router spent its late passes there (p8m).
# Each combinational cell of the ports is padded by DTF_PORT_PAD sites a side
# in the session's legalizations, so that cells added later go around them.
# The padding lives in the session only, so every stage that legalizes
# sources this file.

set padded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_stub_binner/u_store/g_port*} [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] isSequential] || [$inst isFixed]} {
        continue
    }
    dpl::set_padding_inst $inst $::env(DTF_PORT_PAD) $::env(DTF_PORT_PAD)
    incr padded
}
utl::info FLW 974 "Padded $padded cells of the store's drain ports by $::env(DTF_PORT_PAD) sites a side"

# The seed write queue gets the same treatment: after the tree stage its
# 40 um window held 92 % cells (the queue, its scan-link hold cells, split
# buffers and wire buffers), and the detailed router's last passes stayed
# there on one thread. Every cell of the queue, flops included, is padded by
# DTF_QUEUE_PAD sites a side, so that the cells added from the tree stage on
# are legalized around it.
set padded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_seed_buffer/u_write_queue/*} [$inst getName]]} {
        continue
    }
    if {[$inst isFixed]} {
        continue
    }
    dpl::set_padding_inst $inst $::env(DTF_QUEUE_PAD) $::env(DTF_QUEUE_PAD)
    incr padded
}
if {$padded == 0} {
    utl::error FLW 980 "No cell of the seed write queue found to pad"
}
utl::info FLW 979 "Padded $padded cells of the seed write queue by $::env(DTF_QUEUE_PAD) sites a side"
