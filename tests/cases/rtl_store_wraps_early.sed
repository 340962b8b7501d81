# the delay store's write counter wraps one word early, so every tap comes one sample short
s/address == ADDRESS_BITS'(WORDS - 1)/address == ADDRESS_BITS'(WORDS - 2)/
