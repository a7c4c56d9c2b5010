# Damage to a clock report log for the datasheet generator's bad case
0,/^u_line_bank\.g_macro\[4\]\.u_sram\.u_macro\/clk /{/^u_line_bank\.g_macro\[4\]\.u_sram\.u_macro\/clk /s/^\(\S*\)\s\+\(\S*\)\s\+\(\S*\)\s\+\(\S*\)\s\+\(\S*\)\s\+\(\S*\)\s\+\S*\s\+/\1 \2 \3 \4 \5 \6 /}
/^Clock tree cells of hclk at SS/,/^$/d
s/^\(CLOCK [A-Z]* hclk_skew_ss .*latest\).*/\1/
/^CLOCK [A-Z]* hold_buffer_/d
/^Macro clock pin slew at TT/,/^$/{/^u_line_bank\.g_macro\[4\]\.u_sram\.u_macro\/clk /d}
