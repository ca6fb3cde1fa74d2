# the DMA engine's block configuration; ECO_DMA_DB, ECO_DMA_RUN, ECO_DMA_ROUNDS, ECO_DMA_PERIOD and ECO_DMA_THREADS come from scripts/eco_dma.sh
set lib $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set dma [file normalize [file join [file dirname [info script]] ..]]

# the descriptor memory, and the data buffer of the full, reduced or long-segment configuration
set srams {
    RM_IHPSG13_1P_1024x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set slow [list $lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set typ [list $lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set fast [list $lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $srams {
    lappend slow $lib/${sram}_slow_1p08V_125C.lib
    lappend typ $lib/${sram}_typ_1p20V_25C.lib
    lappend fast $lib/${sram}_fast_1p32V_m55C.lib
}

database $env(ECO_DMA_DB)
kit ihp-sg13g2
clock_ports {sys_clk bus_clk}

corner slow -role slow -rc max -liberty $slow
corner typ -role typical -rc max -liberty $typ
corner fast -role fast -rc min -liberty $fast

# the constraints count port budgets from the built tree
mode func -sdc $dma/sdc/dma.sdc -env [list DMA_PERIOD $env(ECO_DMA_PERIOD) DMA_SDC $dma/sdc/dma.sdc] -vars {clock_tree_built 1}

# The read-data pins' Liberty limit is 6.4e-14 pF, a unit error against the
# macro's own load table; the constraints and sign-off hold them to 64 fF.
macro_pin_cap RM_IHPSG13_1P_* A_DOUT* 64

run_dir $env(ECO_DMA_RUN)
rounds $env(ECO_DMA_ROUNDS)
if {[info exists env(ECO_DMA_THREADS)]} {
    setting threads $env(ECO_DMA_THREADS)
}
