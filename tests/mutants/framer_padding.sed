s/    wire take_word = need_word \& line_open \& !padding \& head_valid/    wire take_word = need_word \& line_open \& head_valid/
