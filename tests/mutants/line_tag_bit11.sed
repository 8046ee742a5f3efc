s/        tag4 <= tag3;/        tag4 <= tag3 \& ~17'h800;/
