# Output queue mutant: taken head pointer not rotated
s/taken_head <= head_valid ? {shown\[1:0\], shown\[2\]} : shown;/taken_head <= shown;/
