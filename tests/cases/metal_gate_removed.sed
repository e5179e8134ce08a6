# The hint gate is taken out of the patched bank again, which gives back the base rule at a hot threshold of 0
s/^  assign hint_push = rd_q_hot & {WAYS{rd_scan & hints_on}};$/  assign hint_push = rd_q_hot \& {WAYS{rd_scan}};/
