# In shift the tester drives the resets like scan data, straight to the first
# flops of the reset chains, and sign-off times their removal there. The
# functional constraints leave hold from the reset ports out, so repair is
# shown those checks here.
unset_path_exceptions -hold -from [get_ports {rst_smp_n rst_msg_n presetn}]
