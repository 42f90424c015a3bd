# Mode without clocks, for the path report's bad case
