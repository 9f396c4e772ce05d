# the delta is combinational and is timed in the layout it joins
