# the first start after an arm waits for the fold to be idle at the decision, as before the fix
s/state == SEQ_FIRST && fold_ready_soon/state == SEQ_FIRST \&\& fold_ready/
s/first_due && fold_ready_soon/first_due \&\& fold_ready/
