# crossings, structure and equivalence settings
