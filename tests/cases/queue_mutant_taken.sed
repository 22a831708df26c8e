# Output queue mutant: taken head pointer not rotated
s/assign next_taken_head = head_valid ? {shown\[1:0\], shown\[2\]} : shown;/assign next_taken_head = shown;/
