# Writes the delay line as if it held two layers, so that every third layer
# writes its Q over words that the layer two before has not read yet.
s/q_address_6 <= {third_5, 4'b0000} + {2'b00, third_5, 2'b00}/q_address_6 <= {1'b0, third_5[0], 4'b0000} + {3'b000, third_5[0], 2'b00}/
