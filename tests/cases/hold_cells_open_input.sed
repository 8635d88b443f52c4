0,/\( hold[0-9][0-9]* (\.A(\)[^)]*)/s//\1undriven_case_net)/
