# A construct that the reader does not know
# expect: unparsed: (COND
s|^        (IOPATH D F (153:166:180) (153:166:180))|        (COND A (IOPATH D F (153:166:180) (153:166:180)))|
