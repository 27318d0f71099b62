set crossed [[$block findBTerm scan_in\[3\]] getNet]
set other [[$block findBTerm scan_in\[2\]] getNet]
foreach iterm [$crossed getITerms] {
    $iterm disconnect
    $iterm connect $other
}
