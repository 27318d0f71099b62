# One template bank's clock pins are moved to the clock port's own net, ahead of the whole tree.
set root [[$block findBTerm clk_core] getNet]
set bank [$block findInst {u_template_port.g_bank\[3\].u_sram.memory}]
foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$bank findITerm $pin]
    $iterm disconnect
    $iterm connect $root
}
puts "sram lead case: [$bank getName] clocked from the clk_core port"
