# expect: mbist_fail[2] traces to u_bank_3/u_sram/u_macro, not the macro of bank 2
# The PE's macros of banks 2 and 3 swap names, so the name no longer says which fail bit tests them.
set second [$block findInst u_bank_2.u_sram.u_macro]
set third [$block findInst u_bank_3.u_sram.u_macro]
$second rename swap_macro
$third rename u_bank_2.u_sram.u_macro
$second rename u_bank_3.u_sram.u_macro
