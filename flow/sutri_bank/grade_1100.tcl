# sutri_bank at the 1.1 GHz grade: settings that differ from 1.0 GHz, each with its reason

# scan
# Each chain takes the flops of one clock net after another, so that shift
# steps stay inside a branch of the clock tree. At 1.0 GHz the chains ran by
# location alone, and hold repair on shift steps between a gated and a free
# branch took most of the hold cells.
set scan_order clock_net

# power grid
# The top's static drop at 1.0 GHz was 1.93% of its 2%, worst at the middle
# of the banks' M6 supply pins, where the top's analysis takes each bank's
# current. 11 to 12 mV of the 13.5 lay in the pin itself, between the vias of
# two of the top's M7 straps 5.4 um apart (run r13), and the grade's 10%
# more power would bring it to about 2.1%. Pins of twice the width halve
# that part. More M7 straps over the banks did the same at the top, but
# every layout with them overflowed the row channel's west mouth (run r15).
set supply_pin_width 0.576

# spare cells
# Release 1.3 keeps the grade's layout open to metal-only changes. Spares
# take 2% of the cells, a third of them beside the pipeline's control
# registers, where a fix to ordering or forwarding would land.
set spare_share 2.0
set spare_hot_share 0.33
set spare_hot_logic {
    {s?_valid* s?_block* s?_cover* s?_pass_* s?_sign* s?_even_odd* s2_hit* s2_write* s2_zero* s2_report* clear_*}
}
