s/^module decoder_check_memory$/module decoder_check_memory_inverted/
s/^    if (stage1.run \&\& stage1.group\[0\]) begin$/    if (!(stage1.run \&\& stage1.group[0])) begin/
