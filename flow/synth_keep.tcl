# Keep the wrappers as their own modules. The slang front end names each
# instance's module after its path (sync_cell$baikal_rpb.u_fifo0.u_wsync), so
# they are matched by prefix.
setattr -mod -set keep_hierarchy 1 sync_cell$* reset_sync$* clock_gate$* sram_256x256$* sram_256x32$* sram_128x64_2p$*
