# Functional SDC view whose clk reference register does not exist
s/^set clk_reference \[get_pins {/&missing_/
