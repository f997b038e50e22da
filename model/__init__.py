# Nyasa-CDR reference model
